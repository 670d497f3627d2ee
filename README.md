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

<img src="runs/place-2.png" width="420" alt="placed arf">

The design is **not signed off**. The figures below come from commit 1a74798
(run place-2 and the bench runs of `signoff run --only lock,design,bench`).

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 250 ps | 8.138 ns | WNS +0.043 ns, placed, ideal clocks | runs/place-2.rst |
| fabric clock | 16.276 ns | WNS +2.94 ns, placed, ideal clocks | runs/place-2.rst |
| moment update in one cycle | slack reported on its own | +3.426 ns, placed | runs/place-2.rst |
| throughput inside a burst | at least 1.0 sample a cycle | 1.0 | bench, test=workload |
| output bit-exact with the model | every beat | 12 of 12 runs pass on RTL | bench |
| stimulus bus, port to port | 3 cycles, every bit | 3 cycles on RTL | bench, test=stim_bus |
| outline | 3:2, 54% utilization | 2,294.22 x 1,529.48 um, 54% at floorplan | runs/place-2.rst |
| static IR drop | 3% per rail | 1.3% estimate, default activity | runs/place-2.rst |
| hold, both corners | 50 ps uncertainty | not yet timed | |
| clock trees, routing, DRC, LVS | clean | not yet run | |

## Status

Closed: the specification, interface and design review; the full-size RTL;
the bit-exact model and the twelve-run testbench; coverage (99.5% of lines,
98% of branches) and mutants (26 of 30, bar 26); unit benches for the tick
wrap and the two-multiplier setting; the four-state reset check; the
constraints for both modes; the flow through detailed placement with its
floorplan and scan checks.

Open: clock trees, routing, GDS and a whole sign-off run; gate-level
simulation; the project's own netlist checks (scan shift, stimulus bus
latency, tree skew).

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
| `make ci` | model tests, vector check, unit benches, X check, `signoff run --only lock,design,bench,mutants,coverage`, flow through global placement with its checks and `signoff run --early` |
| `make flow` | synthesis to detailed placement in build/flow/arf |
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

doc/specification.rst is the specification, doc/interface.rst the ports and
registers, doc/integration.rst the integration notes and doc/design_review.rst
the review table. runs/ holds the run table and records. The fixed-point
conventions (full-precision intermediates, one rounding step, saturation) follow
the standards discussion "Review of Package Declaration of fixed_pkg" on the
VHDL fixed-point package.
