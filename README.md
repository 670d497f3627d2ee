# Cottonwood-ARF

Cottonwood-ARF removes stimulus artifacts from the 256 recording channels of a
stimulation-recording chip. For every 16-bit sample it fits a cubic by least
squares to the centered 31-sample window, through four exact integer moments
that are updated as the window slides, and outputs the sample minus the fit.
Stimulus strobes blank a region of 16 channels for a programmed number of
samples, and samples near a blanking edge are fitted off center from the
nearest full window. The block is hardened flat in IHP SG13G2 at 122.88 MHz
with eight kit SRAMs, and it carries the stimulation controller's 128-bit
pattern bus through three register stages.

<img src="runs/arf-small.png" width="420" alt="routed arf, revision 2, spare clusters in red and the taken spares in blue">

## State of main

Main holds release 2.0 in development: revision 3, the power cut at its causes
on all layers, on release 1.0's outline, pins and pin order. Revision 2's
function (STATUS.SATURATED and ID 0x41524632) is part of rtl/, and tb/ is
revision 2's bench, equal to the locked one. Release 1.3 and revision 2's ECO
build (`make rev2`) are at commit 396117a. Copies of revision 2's patch, change
list, patched-copy script and sign-off configurations are kept in eco/rev2/.
They run at that commit and not on main, and neither the build nor CI reads
them. The relaid revision 3 needs none of them.

Revision 3's RTL gates the clock at the top of the moment loop (with the fit
unit and output formatter), ring and register file subtrees, and on the
writer and the stimulus pipeline, clocks each register group only in cycles in
which its next value can differ, and gates each SRAM's clock by its registered
request (specification, section Clock gating). Two repairs followed the first
layout. The register file holds a read back while any write is pending, also
one that waits for the previous write's response (commit 44efc83, unit bench
axi_order), and the RTL's assertions judge nothing from the cycle in which
`scan_en` or `test_mode` rises until the next reset (commit 8e7479c, unit
bench shift_entry). The locked bench passes unchanged on the repaired RTL, and
the unit bench gated_equal finds every output equal in every cycle to the
ungated RTL of commit afe0a6c.

Revision 3 was laid out again from the repaired RTL in run rev3-repair
(runs/rev3-repair.rst), from a clean clone of commit d0d047c into an empty
build folder. Its three ECO rounds ran again in run rev3-scan (runs/rev3-scan.rst,
picture runs/rev3-scan.png), from rev3-repair's routed database, with the ECO
change of commit cc938b0. Each round now keeps a planned scan enable tree net
out of repair_design when it is over the fanout limit of 8 only by its antenna
diodes. In rev3-repair the first round had buffered such a net
(scan_en_tree_352_out: six loads and four diodes), and check-scan-enable failed
on it. The figures below come from rev3-scan, on the database of commit
cc938b0. `make signoff` in that clone ran the sign-off, the own checks, the
hand-off check and the X check:

```
SIGNOFF PASS arf: 31 passed; not applicable: rebuilt, levels, faults
```

Every check of the command passed, both modes at both corners among them
(slack, 39 items), DRC, LVS, antenna and IR, and the mutant bar with the extra
benches arf_flags_tb and arf_fill_tb (27 of 30 over all modules, 18 of 20 in
control logic). Every own check passes, check-scan-enable among them, and so
do the hand-off check and the X check. The sign-off record was renewed from
this database afterwards (commit 465ca4f).

| figure | release 1.3 | revision 3, rev3-repair | revision 3, rev3-scan | revision 3 target |
|---|---|---|---|---|
| setup slack, slow corner | +0.225 ns | +0.175 ns | +0.195 ns | at least +0.120 ns, met |
| hold slack, fast corner | +0.050 ns | +0.052 ns | +0.053 ns | met |
| shift setup slack, slow corner | +1.349 ns | +1.031 ns | +1.030 ns | met |
| core register skew, slow corner | 0.766 ns | 1.226 ns | 1.252 ns | 0.30 ns, missed (V5) |
| clock trees, mean insertion difference at slow (check-clock-trees) | 56 ps | 70 ps | 70 ps | within 150 ps |
| check-scan-enable | passed | failed, one ECO buffer on the planned tree | passed | passes |
| idle, both clocks running | 12.67 mW | 3.96 mW | 3.96 mW | at most 4.0 mW, met |
| frame average, beats at the tick's start | 16.70 mW | 8.84 mW | 8.84 mW | at most 8.5 mW, missed |
| frame average, one beat every 60 cycles | 16.77 mW | 8.95 mW | 8.95 mW | at most 8.5 mW, missed |
| peak, a frame's processing phase | 63.64 mW | 63.49 mW | 63.48 mW | reported |
| sign-off workload | 55.63 mW, clock 12.93 mW | 54.81 mW, clock 12.86 mW | 54.80 mW, clock 12.85 mW | at most 44.0 mW (missed, V4), clock at most 14.0 mW |
| registers and SRAMs clocked in idle | 508 | 81, each listed | 81, each listed | each listed with its reason |

The power stage of that `make signoff` stopped at once, because the build
folder, copied from rev3-repair's, held the power bench's Verilator objects
made under the other clone's path. `make power-rate` then ran alone on the
final netlist. Its figures are those of the table, with the SRAM clock energy
counted by enable state. It failed its own check that a frame's phases add up
to the whole frame within 1%, at 1.49 to 1.54%, in the engine's sequential
group, as in rev3-route and rev3-repair. So a whole `make signoff` on this
database would end with `FAIL power-rate`. The frame average misses its target
because of the free core branch's trunk, which reaches leaf gates all over the
die (run rev3-route).

The metal-only ECO stage was rehearsed on the rev3-scan database in run
eco-rehearsal-rev3 (runs/eco-rehearsal-rev3.rst). Its logically neutral
change list clones a register from a cluster on a unit gate's branch and one
from a cluster on the free `clk_core` branch, and puts an inverter pair in
each quarter of the die. It rerouted 32 nets, used no spare diode and changed
no instance, and the rerouted paths' slack stayed the same. The whole
`signoff run signoff/arf_eco.toml` on it passed 29 checks, frozen, equiv, DRC
and LVS among them, with no cell added, removed, resized or moved. It failed
mutants at 25 of 30, because the ECO configuration still lacked the extra
benches. With them (commit 8ec2d8d), `--only mutants,coverage` passes at 27 of
30 and 17 of 20. The whole run was not repeated.

The rest of this README describes release 1.3 unless it says otherwise.

## Release 1.3 (delivered)

Release 1.3 is revision 2 of the block, made from release 1.2 in metal
alone. It adds STATUS bit 11, SATURATED, which shows that the cleaned stream
handed over a clipped sample since software last cleared it, and reads
0x41524632 at ID. Every cell, place and lower layer of release 1.2 is kept, and
the change takes 24 of the spare cells: three registers, their logic, the read
word's bits and their clock gates, stitched into the scan chains in metal. The
figures below come from the release run release-1.3 (runs/release-1.3.rst),
one `make signoff` at commit 0dc02e9 from a clean checkout into an empty build
folder. It rebuilt release 1.2 exactly and signed it off, then made revision
2 on it and ran its sign-off. For the base, `signoff run --release` gives SIGNOFF PASS
with 31 checks passed. For revision 2 the whole run passes 29 checks and leaves
one open, the command's count of two reused tie-high cells as added cells, a
fault of the command listed in signoff/pending at commit 396117a, and `--release` passes 30 and
fails on that item alone. Every own check passes on both.

| target | specification | measured on revision 2 | source |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 250 ps | 8.138 ns | setup slack +0.225 ns, extracted | release-1.3, slack |
| fabric clock | 16.276 ns | met, extracted | release-1.3, slack |
| hold, slow and fast corners, 50 ps | no violation | +0.205 ns slow, +0.050 ns fast | release-1.3, slack |
| scan shift at 25 MHz | timed | setup +1.349 ns, hold +0.050 ns | release-1.3, slack |
| moment update in one cycle | slack reported on its own | +2.843 ns, slow corner | release-1.3, check-loop |
| throughput inside a burst | at least 1.0 sample a cycle | 1.0 | release-1.3, bench (test=workload) |
| cleaned stream bit-exact with the model, SATURATED and ID | every beat, across blanking edges | 12 of 12 runs on the patched RTL, the fresh synthesis and the final netlist | release-1.3, bench and gatesim |
| final netlist against the patched RTL | equal | proved for 7,211 register next states and 236 outputs; 7,193 registers against the fresh synthesis | release-1.3, rtl and equiv |
| metal-only change | base layers, pins, pin order and outline unchanged; no cell added, removed, resized or moved | 0 changes; 0 removed, resized and moved; added 2 by the command's count, 0 by the ECO stage's (see Status) | release-1.3, frozen and goals |
| new links | setup and hold at both corners, both modes | worst hold +0.184 ns fast, worst setup +3.012 ns slow | release-1.3, ECO stage links |
| stimulus bus, port to port | 3 cycles, equal for every bit | 3 cycles on all 129 bits, pins at equal x | release-1.3, check-stim |
| clock trees | within 150 ps of each other | 56 ps at slow, 35 ps at fast | release-1.3, check-clock-trees |
| clock slew at the typical corner | 150 ps | 129 ps | release-1.3, clocks |
| outline | 3:2, 54% utilization, release 1.0's | 2,293.85 x 1,529.23 um, 54.12% at the floorplan; pins, pin order and outline unchanged | release-1.3, check-util and frozen |
| die area | at most 3,513,000 um2 | 3,507,817 um2 | release-1.3, goals |
| power on the sign-off workload | at most 44.0 mW, 14.0 mW in the clock | missed: 55.63 mW with the SRAM clock energy counted (the command gives 42.74 mW, see Status); 12.93 mW in the clock, met | power-rate; release-1.3, power |
| static IR drop | 3% per rail | 0.15% (1.8 mV) at 55.63 mW | power-rate, sign-off ir with the corrected SRAM power |
| power at the operating rate, frame average | reported | 16.70 mW with the beats at the tick's start, 16.77 mW with one beat every 60 cycles | power-rate |
| power in idle | reported | 12.67 mW, 10.10 mW of it in the clock trees | power-rate |
| peak power, a frame's processing phase | reported | 63.64 mW for 37.5 us a frame | power-rate |
| layers | signals Metal1 to Metal5, nothing on TopMetal2 | 3.47 m of signal wire on Metal2 to Metal5 | release-1.3, routing |
| DRC, LVS, antenna | clean | clean | release-1.3, drc, lvs and antenna |
| full scan | every flop | 7,193 flops on 8 chains with the 3 taken spares, shift simulated | release-1.3, check-scan |
| coverage | 90% of lines and branches | 99.7% of lines, 98.4% of branches | release-1.3, coverage |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | release-1.3, mutants |
| spare cells left | every site within 200 um of a cluster | 79 clusters, 2,346 cells free, worst site 186 um away; 191 um to a free flop | release-1.3, check-spares |

Release 1.2 against release 1.3, both from run release-1.3:

| figure | release 1.2 | release 1.3 (revision 2) |
|---|---|---|
| ID | 0x41524631 | 0x41524632 |
| setup slack, slow corner | +0.220 ns | +0.225 ns |
| hold slack, fast corner | +0.050 ns | +0.050 ns |
| workload power, as the command gives it | 42.71 mW | 42.74 mW |
| clock power | 12.92 mW | 12.93 mW |
| registers on the scan chains | 7,190 | 7,193 |
| core register skew, slow corner | 0.587 ns | 0.766 ns, with the taken spares |
| cells | 57,630 | 57,630, 24 of the spares taken |

## Status

Release 1.3, with figures from the release run release-1.3 (database of commit
0dc02e9; the release commit changes only documents and runs/ from it). Its
`make signoff` ran every part and passed: for the base, the whole sign-off run
passed 30 checks (record included, the lock not applicable in a checkout
without the lock folder beside it), and `signoff run --release` from the
project's checkout on the same database passed all 31. For revision 2, the
whole run passed 29 checks, record included, and left goals open on
cells_added (below). Release 1.2 stays available at commit 24acc14, release
1.1 at 8969a15 and release 1.0 at 46455ef.

Release 1.3 misses the power budget of release 1.1. The command's power
engine weights an SRAM's clock energy by the product of its enable pins'
duties, but `A_MEN` is exactly `A_WEN` or `A_REN`, so a read counts about
the square of the read duty. Counted from the simulation instead, each clock
edge in its enable state times the kit's energy for that state, the SRAMs
draw 19.38 mW on the sign-off workload where the command gives 6.49 mW. The
corrected power is 55.63 mW against the 44.0 mW budget: clock 12.93 mW,
sequential 14.53 mW, combinational 8.79 mW, SRAMs 19.38 mW, leakage 0.015 mW
(run power-rate, finding R17). Every published power figure since release 1.0
was low in the same way. The command's figure is judged against no locked
limit, so nothing fails in its run. signoff/arf_rev2_power.toml (commit 396117a) adds the
difference to each SRAM copy, and `signoff run ... --only power,ir` on it gives
55.64 mW and the same 0.15% drop. At the operating rate the block draws 16.70
mW averaged over a frame, 12.67 mW in idle and 63.64 mW at peak
(doc/integration.rst, section Power at the operating rate), and
runs/power-rate.rst ranks the causes for revision 3.

Revision 2 is not signed off by the command alone. Its goal of no added cell
reads 2: the two tie-high cells that the change joins to the taken clock gates'
enables (spare_c13_tiehi_0 and spare_c34_tiehi_0) stand in the base database
at the same places, but the base netlist writes them with an empty port list,
and the command counts them as added once they drive a net. frozen passes with
the base layers, pins, pin order and outline unchanged, and the ECO stage's own
comparison of every instance's master, place, orientation and status before
and after finds no difference (instances_changed 0). That comparison stands in,
and the row `arf_rev2:goals:cells_added` in signoff/pending at commit 396117a gives the reason.
`signoff run --release` on revision 2 passes 30 checks, the lock among them,
and fails on goals alone, which a release run does not leave open.

Closed: the specification, interface and design review; the full-size RTL,
frozen at commit 459b16b and changed since only for the review findings R1 to
R3 and R7; the bit-exact model and the twelve-run testbench, locked for this
release with its vectors; coverage and mutants; unit benches for the tick
wrap, the two-multiplier setting, the register file's defaults after a fabric
reset, the moment-store reads per burst and the block from a random power-up
state; four proofs in formal/; the four-state reset check; the constraints for
both modes; the flow to GDS with clock trees of small buffers and local clock
gate copies, routing and three ECO rounds; the project's own checks (scan shift,
scan enable network, stimulus bus, loop slack, tree balance, utilization,
spare cells, hand-off views); hand-off views that stand alone; `make signoff`
from synthesis to the hand-off views with every check; spare cells and the
planned scan enable tree in the flow; the metal-only ECO stage, its rehearsal
and its bad change lists; revision 2 (STATUS.SATURATED and the ID) as a patch,
a hand-written change list, its sign-off configuration and own checks that
follow the change list; the clock power split of the spare gates; the power
at the operating rate, in idle and at peak, with its own measurement bench,
the SRAM clock energy counted by enable state, and the causes ranked for
revision 3 (run power-rate, at commit 6a1ae6c on release 1.3's database).

RTL freeze: from commit 459b16b on, a change to rtl/ needs a reason from a
report, a review finding or a failing test, given in its commit. The changes
since are the review findings R1 (the ahead count A removed), R2 (assertions
qualified on reset, simulation only), R3 (the blanking cycle count's reset,
the next-frame term of a staged burst's readiness and the ring writer's
two-frames-ahead arm removed, each by a proof) and R7 (the fit unit's constant
register bits folded into the RTL). The sizes of the release are in the
specification, section RTL freeze. In release 1.3 revision 2's change was a
patch applied to a copy in the build folder; on main it is part of rtl/ and
tb/ (the fold of revision 2 for revision 3). Revision 3's clock gating takes
its reasons from the ranked causes of run power-rate and the plan review's
findings V1 to V3, as its commit gives them. The read ordering repair
(44efc83) and the assertions' test-mode disable (8e7479c) each give the
failing case of its unit bench as its reason.

Open, each with its reason:

- Revision 3 (release 2.0) is signed off by the command (run rev3-scan,
  SIGNOFF PASS, every own check passing) but not released. Open on it:
  `make power-rate` fails its 1% phase check (1.5%); the frame average of 8.84
  and 8.95 mW misses the 8.5 mW target; `make signoff` has not run whole in
  one go on the rev3-scan database; the ECO sign-off of the rehearsal
  (eco-rehearsal-rev3) was not repeated whole with the extra benches; the
  release run has not been run; the hand-off views and integration notes still
  describe release 1.3.
- Mutants at a release: the extra benches arf_flags_tb and arf_fill_tb bring
  sign-off's mutant bar to 27 of 30 over all modules and 18 of 20 in control
  logic (run rev3-repair), but extra benches don't count at a release, where
  the locked bench alone catches 25 of 30 of revision 3's draw (26 needed).
  The locked bench is not changed for revision 3, so `signoff run --release`
  on revision 3 will fail the mutant bar until the locked bench changes.
- Revision 3's sign-off workload budget of 44.0 mW is expected to stay open
  (about 51 mW, finding V4): the ring reads that the result does not use
  (8,652 of 11,536 a frame, about 12 mW on the workload and 16 mW at peak)
  stay, because a word buffer of 2,300 flops or more breaks 54% utilization on
  the frozen outline. A ring that holds four ticks of one channel in a word,
  written with the macros' bit masks, would remove them in a later revision.
- The core tree's register skew is 0.587 ns at the slow corner in the base
  and 0.766 ns in revision 2, whose taken spare registers are clocked outside
  the balance (release-1.3), against release 1.1's target of 0.30 ns (0.730 ns
  in release 1.1, 0.487 ns in release 1.0). Releases 1.2 and 1.3 report it and
  have no target of their own for it. The tree is balanced
  on placement estimates. Once routed, pads that the tree stage stacks in front
  of ungated leaf buffers and clock nets that detour around the macros into
  the SRAM strips make some groups late. Tried: balancing at the tree stage
  (tree-1, 0.268 ns at that stage), balancing again at global route with pads
  (route-9, 0.646 ns at sign-off) and with upsizing alone (release-1.1), and a
  balance on extracted parasitics in the ECO (route-11 record, 0.600 ns before
  and 0.596 ns after one round).
- Density DRC is not run, because a block needs none and fill density belongs
  to the chip.
- The SRAMs are black boxes in DRC and LVS, because the kit gives no layout
  netlist of their insides.
- The power budget of release 1.1 (44.0 mW on the sign-off workload) is
  missed at 55.63 mW once the SRAM clock energy is counted (power-rate). The
  causes and their estimated savings are ranked in runs/power-rate.rst for
  revision 3.
- The command's macro power is low, because its engine weights the SRAMs'
  clock energy by independent enable duties while `A_MEN` follows
  `A_WEN` and `A_REN`. The count of clock edges by enable state in `make
  power-rate` stands in (6.49 mW by the command, 19.38 mW counted, on the
  sign-off workload).
- Glitch power is not in the power figures, because the activity comes from a
  simulation without cell delays.
- The timing models carry no OCV derate. The top applies its own.
- Release 1.3's revision 2: the goal of no added cell, which the command reads
  as 2 (see Status). The ECO stage's own comparison of every instance stands
  in. The configuration and its pending row are at commit 396117a; main has
  no revision 2 configuration.

## Known weaknesses

- Revision 3: five one-term weakenings of gate enables tried against
  gated_equal change no output and no idle count, because other terms of the
  same enable already cover them: `tick_start_q` in the writer's busy term,
  the framing and lag clear edge registers in their gates' enables,
  `return_q` in the output formatter's busy term and the loop position term
  in the sequencer's. They are counted apart from the bench's survivors.
- Revision 3's unit gates at the clock pins take their enables across the die
  from the units, and the moment loop's and ring's gates had +0.06 to
  +0.09 ns of setup at the tree stage (rev3-tree), the least of any group.
- Revision 3's idle power at the tree stage is mostly the free core branch's
  trunk (1.93 of 2.69 mW), which reaches leaf gates all over the die.
- Mutants of revision 3: the locked bench with the extra benches catches 27
  of 30 drawn over all modules and 18 of 20 in control logic (rev3-repair).
  Revision 2's twelve faults are scripted mutants, each caught by the locked
  bench (`make saturated-mutants`, finding R15). The survivors:
  - The ring's bank-5 hit with an emit read on bank 4 is proved never to
    change an enabled read stream's sample (proof pacing_ring_read). That the
    moment loop ignores samples of streams that were not enabled rests on
    reading.
  - The register file's clear request released one fabric cycle early shows
    only for fabric resets shorter than the specified minimum. Its stage is
    part of a synchronizer and stays.
  - `ring_busy` stuck at 1 in the ring gate's enable keeps the ring's clock
    running and changes no output. gated_equal catches it by its idle gate
    count, which sign-off's benches can't see from the ports.
  - In control logic: `~hunting_q` stuck at 1 in the writer's beat write, the
    odd moment store's read enable without reset, and the sequencer's prefetch
    flag inverted. The prefetch flag only saves moment-store reads, and the
    unit bench prefetch_reads catches it.
- The unit bench prefetch_reads never meets a prefetch held off by a
  write-back.
- gated_equal's reference, the RTL of afe0a6c, has the old read ordering. Its
  AXI master never presents a read beside a write that waits for a response,
  so the two agree, but a run that did would report the repair as a
  difference.
- axi_order counts a write as pending only while both `s_axi_awvalid` and
  `s_axi_wvalid` are high, and its random run uses one seed.
- shift_entry shifts with the functional RTL, whose `scan_out` is tied low, so
  it shows open gates and free state in shift but moves no data through a
  chain (check-scan does that on the netlist).
- The extra benches run only in sign-off's coverage and mutant checks, not in
  its bench check. arf_flags_tb doesn't reach FRAMING_COUNT's saturation
  (65,535 errors) and judges the lag flags only after the lag has held for 64
  cycles, so a latency of a few cycles would pass. arf_fill_tb checks d and
  the flags of fitted beats but not their clean value, streams back to back
  only, and places one fixed schedule of five misplaced `rd_first`.
- The clock groups are balanced at the tree stage on placement estimates, and
  the drivers of late groups are upsized again at global route. No balance
  runs on extracted parasitics, because one tried in the ECO (route-11 record)
  did not hold once the touched nets were routed again.
- `scan_en` settles 3.526 ns after a change at the slow corner (release-1.3,
  check-scan-enable), through a planned tree of 1,372 buffers in 11 levels that
  no later stage changed. `test_mode`, with three loads, keeps its repaired
  net, which took four antenna diodes at routing.
- The spare flops that no change takes are in no scan chain. Revision 2
  stitches each flop that it takes into a chain of its clock in metal.
- The bench checks a clear of SATURATED that meets a saturated beat in the
  axi run alone, on the write response's measured latency, and the fabric
  reset case in both_resets only, because the backpressure and fabric_reset
  vectors hold no saturated beat. While saturated beats stream during a STATUS
  read, its check of bit 11 accepts either value; the exact checks are made
  with the stream drained or held.
- check-spares, given a change list, accepts a free spare diode on a net that
  the list names, since the ECO stage joins diodes for antenna repair without
  listing them. A diode that the stage put on a moved pin's old net would fail
  the check. Revision 2 took no diode.
- Revision 2's shift setup slack is 0.047 ns below the base's, on reset paths
  that the change does not touch. The cause was not traced. The flag's nand3
  in cluster c34 loads `out_ready` 275 um away and slows the out_in group by
  0.27 ns, with +0.719 ns left (finding R16).
- The measurement bench of `make power-rate` runs on a two-state simulator,
  so its checks for unknown values act only in a four-state one, and none ran
  on the netlist. It keeps the default weight table.
- The phases of a measured frame add up to 0.54% less energy than the whole
  frame in the engine, because it weights state-dependent energies by
  products of duties. The script accepts up to 1%.
- The static drop at the corrected power is the same as at the command's,
  to the last digit. The command places the added SRAM power at the macros,
  and the worst nodes are standard cells in the central column. How it spreads
  a macro's current over the macro's supply pins was not checked.
- The clock power rose from 11.77 mW (release 1.1) to 12.92 mW (release 1.2).
  The spare gates' clock pins account for 0.067 mW of it and a core tree built
  again over the spare sinks for 1.08 mW (run release-1.3, clock power split).

## Use

| command | what it does |
|---|---|
| `make ci` | model tests, vector check, unit benches (gated_equal among them), X check, proofs, the saturation status mutants, `signoff run --only lock,design,bench,mutants,coverage`, the power measurement bench on the RTL with the power script's bad inputs (`make power-rate-ci`), the flow through global placement with its checks, the idle case on the synthesis netlist, and `signoff run --early` |
| `make saturated-mutants` | the twelve scripted faults of the SATURATED flag, its clear request and the ID and STATUS read words, each of which the locked bench must catch, and the runner's bad inputs |
| `make flow` | synthesis to GDS in build/flow/arf, with timing at both corners and the worst path of each path group |
| `make checks` | the project's own checks on the final database, the scan enable network with `scan_en` free among them |
| `make tree-power` | the tree stage's power at the typical corner with the workload activity of a sign-off run, to judge a tree before routing |
| `make frozen-def` | pins, rows, outline and macros of a final database, the start of the next release's frozen check |
| `make handoff` | in build/handoff: GDS, LEF, netlist, both SPEF corners, Liberty views of both corners with their supply pins, an SDC per mode and corner with every value resolved, and the moment loop's slack report |
| `make check-handoff` | the hand-off views against each other and, through their SDCs, against the project's constraints on the final database |
| `make signoff` | the flow from a clean checkout and the hand-off views, then `signoff run` whole, the project's own checks, the hand-off check, the X check and `make power-rate` on that database; every part runs, the output goes to build/signoff.log, and the target fails at the end if one failed |
| `make power-rate` | power at the operating rate on the final netlist: the measurement bench in both cadences and the sign-off workload in gate simulation, every window's power with the sign-off's engine, views and parasitics (POWER_SIGNOFF, default build/signoff/arf, made with `signoff run --only power` where it is missing), the SRAM clock energy by enable state, and the tables by unit and clock level in build/power-rate; it fails when a register whose clock runs in idle is on no line of tests/power/idle_clocks.txt |
| `make power-synth`, `make power-tree` | power before routing, on the synthesis netlist without wires or on the tree stage with wires estimated from its placement: the measurement bench for one frame and the idle window, the idle, frame and peak windows with the engine at the typical corner, the SRAM clock energy by enable state, and the idle list, in build/power-stage |
| `make power-idle-case` | the synthesis netlist with one clock gate held open, which changes no output, must fail the idle list while the netlist as synthesized passes |
| `make proofs` | the proofs in formal/, each of which must pass while its reachable copy fails |
| `make check-cases`, `make check-handoff-cases` | the own checks on deliberately bad inputs, each of which must fail for its reason |
| `make eco-rehearsal` | the metal-only ECO stage with the rehearsal's change list on a routed database (ECO_BASE), into build/eco-rehearsal, with extraction, timing before and after, and the GDS; `signoff run signoff/arf_eco.toml` signs it off |
| `python3 scripts/clock_power_split.py` | the clock power of a sign-off run split into the spare clock gates, their load on the clock leaves and the rest of the tree |
| `make eco-cases` | bad change lists, each of which the ECO stage must refuse for its reason |
| `python3 model/gen_vectors.py` | regenerates the bench vectors in tests/cases |

Release 1.3 and its base are rebuilt by `git checkout 396117a` and `make
signoff`. Release 1.2 alone is rebuilt by `git checkout 24acc14` and `make signoff`,
release 1.1 by `git checkout 8969a15` and `make signoff`, and release 1.0 by
`git checkout 46455ef` and `make signoff` (its database came from commit
0982323, which differs only in documents and runs/).

build/ is meant to be a link to a folder outside the checkout (for example
under /var/cache). The flow reads the platform and kit files in place under
`$FLOW_HOME` and `$PDK_ROOT` and copies none of them into the repository.

## Tools

The project needs `signoff` (the sign-off command), Yosys with `read_slang`,
SymbiYosys with Yices, Z3 and ABC, OpenROAD, Verilator, Icarus Verilog,
KLayout and Python 3 with NumPy and pytest. `.ci/run` installs the Python
packages and checks that the others are present.

## Documents

The specification, the interface specification, the integration notes and the
design review table are in doc/, and the run table with a record of each run
that decided something is in runs/. The fixed-point conventions (full-precision
intermediates, one rounding step, saturation) follow the standards discussion
"Review of Package Declaration of fixed_pkg" on the VHDL fixed-point package.
