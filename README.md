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

The design is **not signed off**. The routed block passes 27 of the
sign-off command's checks, and two stay open in signoff/pending: the proof of
the final netlist against the RTL (rtl) and four DRC markers of one rule
(NW.b1). The figures below come from the database built at commit 383dcf8 (run
route-2: sign-off runs full-2 and sc-2, and the project's own checks on that
database).

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 250 ps | 8.138 ns | setup slack +0.009 ns, extracted | full-2, slack |
| fabric clock | 16.276 ns | met, extracted | full-2, slack |
| hold, slow and fast corners, 50 ps | no violation | +0.091 ns slow, +0.045 ns fast | full-2, slack |
| scan shift at 25 MHz | timed | setup +3.26 ns, hold +0.045 ns | full-2, slack |
| moment update in one cycle | slack reported on its own | +2.687 ns, slow corner | route-2, check-loop |
| throughput inside a burst | at least 1.0 sample a cycle | 1.0 | bench, test=workload |
| cleaned stream bit-exact with the model | every beat, across blanking edges | 12 of 12 runs on RTL, synthesized and final netlists | bench, gatesim |
| stimulus bus, port to port | 3 cycles, equal for every bit | 3 cycles on all 129 bits, pins at equal x | route-2, check-stim |
| clock trees | within 150 ps of each other | 99 ps apart at slow, 71 ps at fast | route-2, check-clock-trees |
| outline | 3:2, 54% utilization | 2,294.22 x 1,529.48 um, 54.1% at the floorplan, 62.1% routed | check-util, placement |
| static IR drop | 3% per rail | 0.31% (3.7 mV) at 53.8 mW of workload power | full-2, ir and power |
| layers | signals Metal1 to Metal5, nothing on TopMetal2 | 3.50 m of signal wire on Metal2 to Metal5 | route-2, routing |
| DRC, LVS | clean | LVS clean, DRC 4 markers of NW.b1 | full-2, drc and lvs |
| full scan | every flop | 7,201 flops on 8 chains, shift simulated | route-2, check-scan |

## Status

Closed: the specification, interface and design review; the full-size RTL;
the bit-exact model and the twelve-run testbench; coverage (99.5% of lines,
98% of branches) and mutants (26 of 30, bar 26); unit benches for the tick
wrap and the two-multiplier setting; the four-state reset check; the
constraints for both modes; the flow to GDS with clock trees, routing and an
ECO stage; the project's own checks (scan shift, stimulus bus, loop slack,
tree balance, utilization).

Open: the rtl check (the likely cause is a synchronizer that synthesis merged
with another, see the run record route-2); DRC rule NW.b1 at the SRAM clock pins;
the hand-off views have been written by their scripts but not yet checked
against the layout.

## Known weaknesses

The benches catch 26 of 30 drawn mutants over all modules and 17 of 20 in
control logic. The survivors were analysed by reading the RTL, not by proof:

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

## Use

| command | what it does |
|---|---|
| `make ci` | model tests, vector check, unit benches, X check, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, and `signoff run --early` |
| `make flow` | synthesis to GDS in build/flow/arf, with timing at both corners |
| `make checks` | the project's own checks on the final database |
| `make handoff` | GDS, LEF, slow and fast Liberty, netlist, SPEF and SDC in build/handoff |
| `make signoff` | the flow from a clean checkout, the hand-off views, `signoff run` whole and the project's own checks |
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
