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

The routed block is signed off: `signoff run signoff/arf.toml` gives SIGNOFF
PASS with 30 checks passed (run full-5), and every check of the project's own
passes. The RTL is frozen
at commit 459b16b. The figures below come from the database that `make
signoff FLOW_DIR=build/flow-r4` built from the files of commit a920eb8 (run
route-4: sign-off runs full-4 and full-5 and the project's own checks on that
database).

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 250 ps | 8.138 ns | setup slack +0.219 ns, extracted | full-4, slack |
| fabric clock | 16.276 ns | met, extracted | full-4, slack |
| hold, slow and fast corners, 50 ps | no violation | +0.083 ns slow, +0.050 ns fast | full-4, slack |
| scan shift at 25 MHz | timed | setup +3.21 ns, hold +0.050 ns | full-4, slack |
| moment update in one cycle | slack reported on its own | +3.117 ns, slow corner | route-4, check-loop |
| throughput inside a burst | at least 1.0 sample a cycle | 1.0 | full-4, bench (test=workload) |
| cleaned stream bit-exact with the model | every beat, across blanking edges | 12 of 12 runs on RTL, synthesized and final netlists | full-4, bench and gatesim |
| final netlist against the RTL | equal | 7 of 7 items, 7 of 24,290 points on random cycles | full-4, rtl |
| stimulus bus, port to port | 3 cycles, equal for every bit | 3 cycles on all 129 bits, pins at equal x | route-4, check-stim |
| clock trees | within 150 ps of each other | 5 ps apart at slow, 12 ps at fast, extracted | route-4, check-clock-trees |
| clock slew at the typical corner | 150 ps | 117 ps | full-4, clocks |
| outline | 3:2, 54% utilization | 2,295.51 x 1,530.34 um, 54.2% at the floorplan, 62.2% routed | route-4, check-util; full-4, placement |
| static IR drop | 3% per rail | 0.27% (3.3 mV) at 56.2 mW of workload power | full-4, ir and power |
| layers | signals Metal1 to Metal5, nothing on TopMetal2 | 3.54 m of signal wire on Metal2 to Metal5 | full-4, routing |
| DRC, LVS | clean | clean | full-4, drc and lvs |
| full scan | every flop | 7,234 flops on 8 chains, shift simulated | route-4, check-scan |
| coverage | 90% of lines and branches | 99.6% of lines, 98% of branches | full-4, coverage |
| hand-off views | consistent | netlist, LEF, both Liberty views, SPEF and GDS agree | route-4, check-handoff |

## Status

Closed: the specification, interface and design review; the full-size RTL,
frozen at commit 459b16b; the bit-exact model and the twelve-run testbench;
coverage and mutants (26 of 30, 17 of 20 in control logic); unit benches for
the tick wrap and the two-multiplier setting; the four-state reset check; the
constraints for both modes; the flow to GDS with clock trees, routing and two
ECO rounds; the project's own checks (scan shift, stimulus bus, loop slack,
tree balance, utilization, hand-off views); `make signoff` from synthesis to
the hand-off views with every check.

RTL freeze: from commit 459b16b on, a change to rtl/ needs a reason from a
report, a review finding or a failing test, given in its commit. The frozen
sizes are 663,955 um2 of standard cells after synthesis (727,551 um2 at the
floorplan with scan flops), 1,086,975 um2 of macros, and a die of 2,295.51 x
1,530.34 um at 54% starting utilization and 3:2 (the specification, section
RTL freeze).

Open: density DRC is not run (a block needs none, and fill density belongs to
the chip). The SRAMs are black boxes in DRC and LVS. Glitch power is not in
the power figure. The rtl check rests on random cycles for 7 points of the fit
unit's sum, where synthesis replaced constant product bits. The hand-off
Liberty views list VDD and VSS as plain input pins.

## Known weaknesses

The benches catch 26 of 30 drawn mutants over all modules and 17 of 20 in
control logic (full-4). The survivors were analysed by reading the RTL, not by
proof:

- The ahead count A is stored with each channel's state, as the specification
  requires, but always equals max(0, 15 - R) and drives no output. Two mutants
  in its path survive. The RTL asserts the relation, which mutant runs leave
  out.
- An extra-emit read aimed at ring bank 4 that also reads bank 5 cannot steal a
  write cycle, because the writer schedules from the sequencer's own busy
  flags and a full update never reads bank 5 with an emit on bank 4.
- The register file's clear request released one fabric cycle early is
  invisible within the specified 16-cycle minimum fabric reset.
- In control logic, the blanking cycle count is cleared by the first clock edge
  of any reset anyway, the sequencer's prefetch flag only repeats identical
  reads, and the sequencer's `stage_next_frame` comparison and the writer's
  branch for a writer two frames ahead appear unreachable under the pacing
  rules.
- The bench's both_resets run clocks 40 cycles before the first reset. From a
  random power-up state the RTL assertion on A fires in those cycles, before
  reset has acted. The signed-off bench starts from zero, and gate
  simulation carries no assertions.
- The figures that route-2 gave for tree balance and loop slack were measured
  on placement estimates, because those checks silently fell back to them.
  They now require the extracted parasitics.

## Use

| command | what it does |
|---|---|
| `make ci` | model tests, vector check, unit benches, X check, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, and `signoff run --early` |
| `make flow` | synthesis to GDS in build/flow/arf, with timing at both corners |
| `make checks` | the project's own checks on the final database |
| `make handoff` | GDS, LEF, slow and fast Liberty, netlist, SPEF and SDC in build/handoff |
| `make signoff` | the flow from a clean checkout, the hand-off views, `signoff run` whole and the project's own checks; every part runs and the target fails at the end if one failed |
| `make check-cases`, `make check-handoff-cases` | the own checks on deliberately bad inputs, each of which must fail for its reason |
| `python3 model/gen_vectors.py` | regenerates the bench vectors in tests/cases |

build/ is meant to be a link to a folder outside the checkout (for example
under /var/cache). The flow reads the platform and kit files in place under
`$FLOW_HOME` and `$PDK_ROOT` and copies none of them into the repository.

## Tools

The project needs `signoff` (the sign-off command), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy and
pytest. `.ci/run` installs the Python packages and checks that the others are
present.

## Documents

The specification, the interface specification, the integration notes and the
design review table are in doc/, and the run table with a record of each run
that decided something is in runs/. The fixed-point conventions (full-precision
intermediates, one rounding step, saturation) follow the standards discussion
"Review of Package Declaration of fixed_pkg" on the VHDL fixed-point package.
