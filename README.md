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

Release 1.0 is signed off: `signoff run signoff/arf.toml` gives SIGNOFF PASS
with 29 checks passed on the release database, `signoff run --release` gives
SIGNOFF PASS with 30, the lock included, and every check of the project's own
passes. The
figures below come from the release run release-1.0 (runs/release-1.0.rst).
`make signoff` built it from a clean checkout of commit 22fdf36 into an empty
build folder up to the route extraction, and then at commit 0982323, whose ECO
repairs a slew miss, from the ECO on. The release commit differs
from 0982323 only in documents and runs/.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 250 ps | 8.138 ns | setup slack +0.120 ns, extracted | release-1.0, slack |
| fabric clock | 16.276 ns | met, extracted | release-1.0, slack |
| hold, slow and fast corners, 50 ps | no violation | +0.057 ns slow, +0.036 ns fast | release-1.0, slack |
| scan shift at 25 MHz | timed | setup +2.98 ns | release-1.0, slack |
| moment update in one cycle | slack reported on its own | +2.784 ns, slow corner | release-1.0, check-loop |
| throughput inside a burst | at least 1.0 sample a cycle | 1.0 | release-1.0, bench (test=workload) |
| cleaned stream bit-exact with the model | every beat, across blanking edges | 12 of 12 runs on RTL, synthesized and final netlists | release-1.0, bench and gatesim |
| final netlist against the RTL | equal | 7 of 7 items, 7 of 24,162 points on random cycles | release-1.0, rtl |
| stimulus bus, port to port | 3 cycles, equal for every bit | 3 cycles on all 129 bits, pins at equal x | release-1.0, check-stim |
| clock trees | within 150 ps of each other | 100 ps at slow, 30 ps at fast | release-1.0, check-clock-trees |
| clock slew at the typical corner | 150 ps | 102 ps | release-1.0, clocks |
| outline | 3:2, 54% utilization | 2,293.85 x 1,529.23 um, 54.13% at the floorplan, 62.2% routed | release-1.0, check-util; release-1.0, placement |
| die area | at most 3,513,000 um2 | 3,507,817 um2 | release-1.0, goals |
| static IR drop | 3% per rail | 0.18% (2.2 mV) at 54.9 mW of workload power | release-1.0, ir and power |
| layers | signals Metal1 to Metal5, nothing on TopMetal2 | 3.51 m of signal wire on Metal2 to Metal5 | release-1.0, routing |
| DRC, LVS | clean | clean | release-1.0, drc and lvs |
| full scan | every flop | 7,190 flops on 8 chains, shift simulated | release-1.0, check-scan |
| coverage | 90% of lines and branches | 99.7% of lines, 98% of branches | release-1.0, coverage |
| hand-off views | standing alone, consistent | GDS, LEF, netlist, both Liberty views, SPEF and SDC per mode and corner agree; SDC port slacks within 0.5 ps of the project's constraints | release-1.0, check-handoff |

## Status

Release 1.0, with figures from the release run release-1.0
(database of commit 0982323).

Closed: the specification, interface and design review; the full-size RTL,
frozen at commit 459b16b and changed since only for the review findings R1 to
R3; the bit-exact model and the twelve-run testbench; coverage and mutants;
unit benches for the tick wrap, the two-multiplier setting, the register
file's defaults after a fabric reset, the moment-store reads per burst and the
block from a random power-up state; four proofs in formal/; the four-state
reset check; the constraints for both modes; the flow to GDS with clock trees,
routing and two ECO rounds; the project's own checks (scan shift, stimulus
bus, loop slack, tree balance, utilization, hand-off views); hand-off views
that stand alone; `make signoff` from synthesis to the hand-off views with
every check.

RTL freeze: from commit 459b16b on, a change to rtl/ needs a reason from a
report, a review finding or a failing test, given in its commit. The changes
since are the review findings R1 (the ahead count A removed), R2 (assertions
qualified on reset, simulation only) and R3 (the blanking cycle count's reset,
the next-frame term of a staged burst's readiness and the ring writer's
two-frames-ahead arm removed, each by a proof). The sizes of the release are
in the specification, section RTL freeze.

Open, each with its reason:

- Density DRC is not run, because a block needs none and fill density belongs
  to the chip.
- The SRAMs are black boxes in DRC and LVS, because the kit gives no layout
  netlist of their insides.
- Glitch power is not in the power figure, because the activity comes from a
  simulation without cell delays.
- The timing models carry no OCV derate. The top applies its own.

## Known weaknesses

- Mutants: the sign-off benches catch 28 of 30 drawn mutants over all
  modules and 18 of 20 in control logic (release-1.0). The survivors:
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
  - The ring writer's tick-start pulse without its reset (drawn after the RTL
    changes) is flushed by any reset of the specified length with the clock
    running. This was found by reading and is not proved.
- The unit bench prefetch_reads never meets a prefetch held off by a
  write-back.
- The fabric tree lands 100 ps from the core tree at the slow corner,
  within the 150 ps limit but far from route-4's 5 ps, and the flow's
  estimates before routing do not predict the difference.
- The rtl check rests on 20,000 random cycles for 7 of 24,162 compare points of
  the fit unit, where synthesis replaced constant product bits (release-1.0).

## Use

| command | what it does |
|---|---|
| `make ci` | model tests, vector check, unit benches, X check, proofs, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, and `signoff run --early` |
| `make flow` | synthesis to GDS in build/flow/arf, with timing at both corners and the worst path of each path group |
| `make checks` | the project's own checks on the final database |
| `make handoff` | in build/handoff: GDS, LEF, netlist, both SPEF corners, Liberty views of both corners with their supply pins, an SDC per mode and corner with every value resolved, and the moment loop's slack report |
| `make check-handoff` | the hand-off views against each other and, through their SDCs, against the project's constraints on the final database |
| `make signoff` | the flow from a clean checkout, the hand-off views, `signoff run` whole and the project's own checks; every part runs and the target fails at the end if one failed |
| `make proofs` | the proofs in formal/, each of which must pass while its reachable copy fails |
| `make check-cases`, `make check-handoff-cases` | the own checks on deliberately bad inputs, each of which must fail for its reason |
| `python3 model/gen_vectors.py` | regenerates the bench vectors in tests/cases |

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
