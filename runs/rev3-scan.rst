rev3-scan: revision 3's ECO rounds again, with the planned scan enable tree kept
==================================================================================

In rev3-repair, check-scan-enable failed on one net of the planned scan
enable tree, scan_en_tree_352_out. It has six scan enable loads, and detailed
routing's antenna repair gave it four diodes. The timer counts a diode as
fanout, so the first ECO round's repair_design saw ten pins against the fanout
limit of 8 and put a buffer (fanout28402) on the net. The sign-off's
electrical rule and check-scan-enable set antenna diodes aside, so the net was
within its limit and the buffer broke the planned tree for nothing.

Commit cc938b0 changes the ECO stage (flow/arf/eco.tcl). Each round reads the
timer's fanout violators. A net driven by a planned tree buffer whose loads
without diodes are within the limit is marked do-not-touch for repair_design
alone, and is released before timing repair and the antenna repair. The other
nets over the limit only by diodes stay in the repair as before (15 of them in
the first round). The layout is runs/rev3-scan.png.

How it ran
----------

The build folder of rev3-repair was copied, and a clean clone with the change
was pointed at the copy. Every stage up to 13_route_extract was up to date,
so the run restarted at the first ECO round, from rev3-repair's routed
database. The clone was then moved to commit cc938b0, whose files equal the
ones that ran.

1. ``make flow handoff`` at eight threads ran the three ECO rounds, the final
   extraction, timing, GDS and the hand-off views.
2. ``make signoff`` ran the sign-off, the own checks, the hand-off check and
   the X check. Its ``make power-rate`` stopped at once, because the copied
   folder held the power bench's Verilator objects from the copied run's path
   (``No rule to make target .../tests/power/activity.cpp``).
3. ``make power-rate`` then ran alone, after ``build/power-rate`` was removed.
4. ``signoff run signoff/arf.toml --record --only
   slack,power,routing,size,placement``, with its own --out, renewed the
   record's figures for this database (commit 465ca4f).

Flow
----

.. code-block:: text

   8_place to 13_route_extract: rev3-repair's, unchanged
   14_eco:  start -0.353 ns setup, 196 slew misses; scan_en_tree_352_out has 6 loads and 4 antenna diodes,
            16 pins over the fanout limit, 1 of them planned tree nets only by antenna diodes;
            134 cells added (rev3-repair: 135), 95 resized, 485 nets rerouted
   15_eco:  start +0.116 ns (rev3-repair: +0.070 ns); 13 cells added, 19 resized
   16_eco:  start +0.220 ns (rev3-repair: +0.239 ns); 10 cells added, 5 resized
   17_timing_arf_func:  wns_slow_ns 0.195  wns_fast_ns 2.608  hold_slow_ns 0.082  hold_fast_ns 0.053
                        moment_loop_slack_ns 2.638  sram_read_slack_ns 1.490
   17_timing_arf_shift: wns_slow_ns 1.030  hold_fast_ns 0.053
   clock clk_core slow: 5855 registers, insertion 1.868 min 2.866 mean 3.119 max, skew 1.252 ns
   clock trees slow: fabric mean minus core mean -0.072 ns
   18_worst_paths: clock_gates 0.195 (u_ring_gate.u_cell/GATE), rd_in 0.233, fit_stages 0.276

The first round made the same repairs as in rev3-repair, less the one buffer.
The rounds after it differ in the order that the rerouting found, and ended
0.020 ns better at the slow corner. The binding group is again the unit gates'
enables at the clock pins. The core register skew is 1.252 ns, and the
0.30 ns target stays missed (V5).

Own checks
----------

.. code-block:: text

   check-scan: PASS 8 chains, 7196 flops, lengths 669 to 977
   check-scan-enable: PASS worst slew 0.587 ns slow, 0.384 ns fast, largest fanout 6, 1643 repeaters,
                      0 pins over a limit, scan_en 11 levels and test_mode 3 against at most 12,
                      scan_en settles in 2.842 ns slow
   check-stim: PASS 129 of 129 output bits equal their input exactly 3 clk_core cycles earlier
   check-loop: PASS loop_slack_ns 2.638 over 243 moment registers, slow corner
   check-clock-trees: PASS mean insertion difference 70 ps at slow, 35 ps at fast (limit 150 ps at slow)
   check-util: PASS utilization 54.21%, die 2293.84 x 1529.23 um, aspect 1.5000
   check-spares: PASS 76 of 76 clusters, 2280 cells, worst cover distance 185.4 um (radius 200 um)
   check-handoff: PASS 12 items on build/handoff
   check-handoff-sdc: PASS worst difference 0.27 ps over 1046 port slacks of 526 ports
   xprop_check: PASS

check-scan-enable finds the planned tree unchanged in every stage from the
tree stage to the final database. Its notes give five antenna diodes on the
tree from 12_route on.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS arf: 31 passed; not applicable: rebuilt, levels, faults
   PASS  slack        39 of 39 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 4225 s
   figures: synth_cells=41449 cell_area_um2=9.4794e+05 wire_length_um=3.5228e+06 power_mw=54.802
            setup_slack_ns=0.19457 hold_slack_ns=0.052797 excepted_endpoints=1014

Every check of the command passed, as in rev3-repair. The record check
compared this run with rev3-repair's figures, all within 2%, and the record was
renewed afterwards. Mutants are unchanged: 27 of 30 over all modules and 18 of
20 in control logic, with the extra benches, and the same six survivors.

Power at the operating rate
---------------------------

``make power-rate`` on the final netlist, run alone: 179,235 of 179,235 pins
annotated in every window, the locked workload through the harness equal to
the sign-off's clock, sequential and combinational groups within 0.01%, and in
idle 81 registers and SRAMs clocked, each on a line of
tests/power/idle_clocks.txt. It then failed its own phase check, as in
rev3-repair:

.. code-block:: text

   power_rate: FAIL burst/frame3: its phases add up to -1.53% of the whole frame's energy, more than 1%

Corrected powers from its tables, mW:

.. list-table::
   :header-rows: 1

   * - window
     - rev3-repair
     - rev3-scan
     - target
   * - idle, both clocks running
     - 3.96 (clock 3.81)
     - 3.96 (clock 3.81)
     - at most 4.0, met
   * - frame average, burst cadence
     - 8.84
     - 8.84
     - at most 8.5, missed
   * - frame average, spread cadence
     - 8.95
     - 8.95
     - at most 8.5, missed
   * - peak, a frame's processing phase
     - 63.49
     - 63.48
     - reported
   * - sign-off workload
     - 54.81 (clock 12.86)
     - 54.80 (clock 12.85)
     - at most 44.0, missed (V4)

The frames' phases add up to -1.49% to -1.54% of the whole frame, the same as
in rev3-repair.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - rev3-repair
     - rev3-scan
   * - setup slack, slow corner
     - +0.175 ns
     - +0.195 ns
   * - hold slack, fast corner
     - +0.052 ns
     - +0.053 ns
   * - shift setup slack, slow corner
     - +1.031 ns
     - +1.030 ns
   * - core register skew, slow corner
     - 1.226 ns
     - 1.252 ns
   * - fabric mean minus core mean, slow corner
     - -0.072 ns
     - -0.072 ns
   * - cells added by the three ECO rounds
     - 161
     - 157
   * - scan_en settles, slow corner
     - 2.873 ns
     - 2.842 ns
   * - wire length
     - 3.52 m
     - 3.52 m
   * - sign-off power, with the counted SRAM power
     - 54.81 mW
     - 54.80 mW

What failed or was not checked
------------------------------

- ``make signoff`` was not run whole in one go on this database. Its
  power-rate stage failed on the copied build folder, and ``make power-rate``
  was run alone afterwards.
- ``make power-rate`` fails its phase check at 1.49 to 1.54%, so a whole
  ``make signoff`` would still end with ``FAIL power-rate``.
- The frame-average target of 8.5 mW stays missed.
- The core register skew target of 0.30 ns stays missed (1.252 ns).
- ``signoff run --release`` was not run. It would fail the mutant bar, since
  extra benches don't count at a release and the locked bench alone catches
  25 of 30.
- The ECO rehearsal ran on this database afterwards, in run
  eco-rehearsal-rev3.
