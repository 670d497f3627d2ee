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

<img src="runs/arf-small.png" width="420" alt="routed arf">

Release 1.2 makes the block ready for a change in metal alone, on release
1.0's outline, pins and macro places. It carries 79 clusters of spare cells
within 200 um of every site, a planned `scan_en` tree that settles in 3.525 ns
at the slow corner, and a scripted metal-only ECO stage, rehearsed on the
release database. `signoff run --release` gives SIGNOFF PASS with 31 checks
passed on the release database, with the lock compared, and every check of the
project's own passes. Of the release's own targets, the core tree's skew
(0.30 ns) is missed, at 0.587 ns. The figures below come from the release run
release-1.2 (runs/release-1.2.rst), whose database one `make signoff` built at
commit 913f691 from a clean checkout into an empty build folder.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 250 ps | 8.138 ns | setup slack +0.220 ns, extracted | release-1.2, slack |
| fabric clock | 16.276 ns | met, extracted | release-1.2, slack |
| hold, slow and fast corners, 50 ps | no violation | +0.205 ns slow, +0.050 ns fast | release-1.2, slack |
| scan shift at 25 MHz | timed | setup +2.09 ns | release-1.2, slack |
| moment update in one cycle | slack reported on its own | +2.843 ns, slow corner | release-1.2, check-loop |
| throughput inside a burst | at least 1.0 sample a cycle | 1.0 | release-1.2, bench (test=workload) |
| cleaned stream bit-exact with the model | every beat, across blanking edges | 12 of 12 runs on RTL, synthesized and final netlists | release-1.2, bench and gatesim |
| final netlist against the RTL | equal | proved for all 7,208 registers and 236 outputs | release-1.2, rtl |
| stimulus bus, port to port | 3 cycles, equal for every bit | 3 cycles on all 129 bits, pins at equal x | release-1.2, check-stim |
| clock trees | within 150 ps of each other | 56 ps at slow, 35 ps at fast | release-1.2, check-clock-trees |
| clock slew at the typical corner | 150 ps | 129 ps | release-1.2, clocks |
| outline | 3:2, 54% utilization, release 1.0's | 2,293.85 x 1,529.23 um, 54.12% at the floorplan, 60.5% routed; pins, pin order and outline unchanged | release-1.2, check-util, placement and frozen |
| die area | at most 3,513,000 um2 | 3,507,817 um2 | release-1.2, goals |
| static IR drop | 3% per rail | 0.15% (1.8 mV) at 42.7 mW of workload power | release-1.2, ir and power |
| layers | signals Metal1 to Metal5, nothing on TopMetal2 | 3.47 m of signal wire on Metal2 to Metal5 | release-1.2, routing |
| DRC, LVS | clean | clean | release-1.2, drc and lvs |
| full scan | every flop | 7,190 flops on 8 chains, shift simulated; the 158 spare flops are in no chain | release-1.2, check-scan |
| coverage | 90% of lines and branches | 99.7% of lines, 98.4% of branches | release-1.2, coverage |
| spare cells | every site within 200 um of a cluster, 1.5% to 4% of the cell area | 79 clusters, 2,370 cells, 30,674 um2 (3.27%), worst site 186 um away | release-1.2, check-spares |
| scan enable tree | at most 12 levels, nothing added after it | 11 levels, 1,372 buffers, nothing added; settles in 3.525 ns slow, 1.740 ns fast | release-1.2, check-scan-enable |
| metal-only ECO | base layers, pins and outline unchanged | rehearsal: 0 cells added, moved or resized, 27 nets rerouted, sign-off passes | eco-rehearsal, frozen |

Release 1.2 against release 1.1, same outline, pins and macro places:

| figure | release 1.1 | release 1.2 | release 1.2 target |
|---|---|---|---|
| workload power | 41.44 mW | 42.71 mW | at most 44.0 mW |
| clock power | 11.77 mW | 12.92 mW | at most 14.0 mW |
| core tree register skew, slow corner | 0.730 ns | 0.587 ns | reported (0.30 ns missed) |
| cell area | 899,774 um2 | 937,459 um2, spares included | at most 995,694 um2 |
| setup slack, slow corner | +0.179 ns | +0.220 ns | at least +0.120 ns |
| hold slack, fast corner | +0.052 ns | +0.050 ns | met |
| scan enable tree | 1,464 buffers, 43 levels | 1,372 buffers, 11 levels | at most 12 levels |
| placed cells | 55,574 | 57,630 | |

## Status

Release 1.2, with figures from the release run release-1.2 (database of commit
913f691; the release commit changes only documents and runs/ from it). Its
`make signoff` ran every part: the whole sign-off run passed every check but
record, which held release 1.1's figures, and `signoff run --release` passed
all 31 once runs/signoff.csv was renewed from the release database. Release
1.1 stays available at commit 8969a15 and release 1.0 at commit 46455ef. The
first start of release 1.2, at commit c34c13b (run release-1.2-s1), ended at
+0.112 ns of setup slack and failed check-spares and check-scan-enable. Its
fixes are in 913f691.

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
and its bad change lists.

RTL freeze: from commit 459b16b on, a change to rtl/ needs a reason from a
report, a review finding or a failing test, given in its commit. The changes
since are the review findings R1 (the ahead count A removed), R2 (assertions
qualified on reset, simulation only), R3 (the blanking cycle count's reset,
the next-frame term of a staged burst's readiness and the ring writer's
two-frames-ahead arm removed, each by a proof) and R7 (the fit unit's constant
register bits folded into the RTL). The sizes of the release are in the
specification, section RTL freeze.

Open, each with its reason:

- The core tree's register skew is 0.587 ns at the slow corner against release
  1.1's target of 0.30 ns (release-1.2; 0.730 ns in release 1.1, 0.487 ns in
  release 1.0). Release 1.2 reports it and has no target of its own for it. The tree is balanced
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
- Glitch power is not in the power figure, because the activity comes from a
  simulation without cell delays.
- The timing models carry no OCV derate. The top applies its own.
- The clock power rose from 11.77 to 12.92 mW against release 1.1. The 79
  spare clock gates on clock leaves are part of it; the rest was not split out.

## Known weaknesses

- Mutants: the sign-off benches catch 28 of 30 drawn mutants over all
  modules and 18 of 20 in control logic (release-1.1). The survivors:
  - The ring's bank-5 hit with an emit read on bank 4 is proved never to
    change an enabled read stream's sample (proof pacing_ring_read). That the
    moment loop ignores samples of streams that were not enabled rests on
    reading.
  - The register file's clear request released one fabric cycle early shows
    only for fabric resets shorter than the specified minimum. Its stage is
    part of a synchronizer and stays.
  - The sequencer's prefetch flag only saves moment-store reads, so no port of
    the block shows it. The unit bench prefetch_reads catches it; sign-off's
    mutant runs use only the block's bench, which cannot look inside.
  - The ring writer's tick-start pulse without its reset is flushed by any
    reset of the specified length with the clock running. This was found by
    reading and is not proved.
- The unit bench prefetch_reads never meets a prefetch held off by a
  write-back.
- The clock groups are balanced at the tree stage on placement estimates, and
  the drivers of late groups are upsized again at global route. No balance
  runs on extracted parasitics, because one tried in the ECO (route-11 record)
  did not hold once the touched nets were routed again.
- `scan_en` settles 3.525 ns after a change at the slow corner (release-1.2,
  check-scan-enable), through a planned tree of 1,372 buffers in 11 levels that
  no later stage changed. `test_mode`, with three loads, keeps its repaired
  net, which took four antenna diodes at routing.
- The spare flops are not in a scan chain, so a flop that an ECO takes is
  tested only in the functional mode until the chains are stitched again.

## Use

| command | what it does |
|---|---|
| `make ci` | model tests, vector check, unit benches, X check, proofs, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, and `signoff run --early` |
| `make flow` | synthesis to GDS in build/flow/arf, with timing at both corners and the worst path of each path group |
| `make checks` | the project's own checks on the final database, the scan enable network with `scan_en` free among them |
| `make tree-power` | the tree stage's power at the typical corner with the workload activity of a sign-off run, to judge a tree before routing |
| `make frozen-def` | pins, rows, outline and macros of a final database, the start of the next release's frozen check |
| `make handoff` | in build/handoff: GDS, LEF, netlist, both SPEF corners, Liberty views of both corners with their supply pins, an SDC per mode and corner with every value resolved, and the moment loop's slack report |
| `make check-handoff` | the hand-off views against each other and, through their SDCs, against the project's constraints on the final database |
| `make signoff` | the flow from a clean checkout, the hand-off views, `signoff run` whole and the project's own checks; every part runs and the target fails at the end if one failed |
| `make proofs` | the proofs in formal/, each of which must pass while its reachable copy fails |
| `make check-cases`, `make check-handoff-cases` | the own checks on deliberately bad inputs, each of which must fail for its reason |
| `make eco-rehearsal` | the metal-only ECO stage with the rehearsal's change list on a routed database (ECO_BASE), into build/eco-rehearsal, with extraction, timing before and after, and the GDS; `signoff run signoff/arf_eco.toml` signs it off |
| `make eco-cases` | bad change lists, each of which the ECO stage must refuse for its reason |
| `python3 model/gen_vectors.py` | regenerates the bench vectors in tests/cases |

Release 1.0 is rebuilt by `git checkout 46455ef` and `make signoff` (its
database came from commit 0982323, which differs only in documents and runs/),
and release 1.1 by `git checkout 8969a15` and `make signoff`.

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
