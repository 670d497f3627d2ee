rev3-repair: revision 3 laid out again after the register file and assertion repairs
=====================================================================================

Two faults of revision 3's RTL were repaired after its first layout (rev3-route).
A read that met a write waiting for the previous write's response was taken
ahead of it and returned the register before the write (commit 44efc83, unit
bench axi_order). Every RTL assertion was armed in scan shift, so a_blanked
stopped a simulation three shift cycles after shift was entered from a busy
block (commit 8e7479c, simulation code only, unit bench shift_entry). Both
benches fail on the RTL of commit 4d8d68b and pass on main. The locked bench
passes unchanged on the repaired RTL.

The first repair changes the register file's logic, so revision 3 was laid out
again from its RTL. One flow change came with it: the planned scan enable trees
take at most six loads a net in place of seven (commit a6b5ce1), to leave room
for two antenna diodes under the fanout limit of 8, because rev3-route's global
routing had buffered a diode-laden net of the tree. The layout is
runs/rev3-repair.png.

How it ran
----------

``make signoff`` in a clean clone of commit d0d047c, into an empty build
folder, at eight threads. It was stopped once the flow and the hand-off views
were done, at the start of its sign-off run, because the sign-off record still
held release 1.3's figures. ``signoff run signoff/arf.toml --record`` with
every check but coverage, mutants, gatesim, drc and lvs renewed the record from
that database (commit 23a8b7e). ``make signoff`` then ran again in the same
clone at commit 23a8b7e, whose design and flow files equal d0d047c's: every
flow and hand-off stage was up to date, and it ran the sign-off, the own
checks, the hand-off check, the X check and ``make power-rate``.

Flow
----

.. code-block:: text

   8_place:          wns_slow_ns 0.345, 53,889 cells, 876,865 um2, utilization 58.7%
   10_cts:           wns_slow_ns 0.111  hold_fast_ns 0.027
   11_global_route:  overflow_final 0  wns_slow_ns -0.037  hold_fast_ns 0.045
   12_route:         router_violations 0  antenna_violations 0 (three antenna rounds: 9, 1 and 1 diodes)
   14_eco:           start -0.353 ns setup, 196 slew misses; 135 cells added, 95 resized
   15_eco:           start +0.070 ns; 14 cells added, 19 resized
   16_eco:           start +0.239 ns; 12 cells added, 3 resized
   17_timing_arf_func:  wns_slow_ns 0.175  wns_fast_ns 2.611  hold_slow_ns 0.081  hold_fast_ns 0.052
                        moment_loop_slack_ns 2.637  sram_read_slack_ns 1.490
   17_timing_arf_shift: wns_slow_ns 1.031  hold_fast_ns 0.052
   clock clk_core slow: 5855 registers, insertion 1.868 min 2.866 mean 3.094 max, skew 1.226 ns
   clock trees slow: fabric mean minus core mean -0.072 ns
   18_worst_paths: clock_gates 0.175 (u_ring_gate.u_cell/GATE), rd_in 0.237, fit_stages 0.331

Global routing ended with no overflow, and without the rebuffer chains that
rev3-route's had to remove. The first ECO round started far from closure
(-0.353 ns, 47 clock pins over 0.21 ns of slew) and the three rounds brought
it to +0.175 ns at sign-off. The binding group is again the unit gates'
enables at the clock pins. The core register skew grew from 0.967 to 1.226 ns,
and the 0.30 ns target stays missed (V5).

Own checks
----------

.. code-block:: text

   check-scan: PASS 8 chains, 7196 flops, lengths 669 to 977
   check-scan-enable: FAIL ... largest fanout 6, 1644 repeaters, scan_en settles in 2.873 ns slow,
                      14_eco adds 1 cell to scan_en, 15_eco adds 1 cell to scan_en, final adds 1 cell to scan_en
   check-stim: PASS 129 of 129 output bits equal their input exactly 3 clk_core cycles earlier
   check-loop: PASS loop_slack_ns 2.637 over 243 moment registers, slow corner
   check-clock-trees: PASS mean insertion difference 70 ps at slow, 35 ps at fast (limit 150 ps at slow)
   check-util: PASS utilization 54.21%, die 2293.84 x 1529.23 um, aspect 1.5000
   check-spares: PASS 76 of 76 clusters, 2280 cells, worst cover distance 185.4 um (radius 200 um)
   check-handoff: PASS 12 items on build/handoff
   check-handoff-sdc: PASS worst difference 0.07 ps over 1046 port slacks of 526 ports

Global routing now leaves the planned scan enable tree as planned, but the
first ECO round buffered one of its nets (scan_en_tree_352_out, driven by a
buf_8): it has six scan enable loads, and detailed routing's antenna repair
gave it four diodes, so ten pins against Liberty's fanout limit of 8. The
buffer (fanout28402) is the resizer's right answer to that net, and the check
rightly refuses it, because the planned tree is no longer what the flow
built. Two diodes of room were not enough.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS arf: 31 passed; not applicable: rebuilt, levels, faults
   PASS  slack        39 of 39 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 4692 s
   figures: synth_cells=41449 cell_area_um2=9.4793e+05 wire_length_um=3.5233e+06 power_mw=54.809
            setup_slack_ns=0.17462 hold_slack_ns=0.052375 excepted_endpoints=1014

The whole run passed every check: lock, design, bench, gatesim (24 of 24
runs on both netlists), coverage, mutants (27 of 30 over all modules and 18
of 20 in control logic, with the extra benches), equiv, rtl, structure,
crossings, frozen (release 1.0's pins, pin order and outline), placement,
macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics,
slack (both modes, both corners), clocks, electrical, sdc, constrained,
exceptions, goals and record. The power figure carries the counted SRAM
power through ``power.macro_mw``.

Power at the operating rate
---------------------------

``make power-rate`` on the final netlist, inside ``make signoff``: 179,239 of
179,239 pins annotated in every window, the locked workload through the harness
equal to the sign-off's clock, sequential and combinational groups within
0.01%, and in idle 81 registers and SRAMs clocked, each on a line of
tests/power/idle_clocks.txt. It then failed its own phase check, as in
rev3-route:

.. code-block:: text

   power_rate: FAIL burst/frame3: its phases add up to -1.53% of the whole frame's energy, more than 1%

Corrected powers from its tables, mW:

.. list-table::
   :header-rows: 1

   * - window
     - rev3-route
     - rev3-repair
     - target
   * - idle, both clocks running
     - 3.90
     - 3.96 (clock 3.81)
     - at most 4.0, met
   * - frame average, burst cadence
     - 8.75
     - 8.84
     - at most 8.5, missed
   * - frame average, spread cadence
     - 8.87
     - 8.95
     - at most 8.5, missed
   * - peak, a frame's processing phase
     - 63.50
     - 63.49
     - reported
   * - sign-off workload
     - 54.76 (clock 12.70)
     - 54.81 (clock 12.86)
     - at most 44.0, missed (V4)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - rev3-route
     - rev3-repair
   * - setup slack, slow corner
     - +0.161 ns
     - +0.175 ns
   * - hold slack, fast corner
     - +0.055 ns
     - +0.052 ns
   * - shift setup slack, slow corner
     - +1.415 ns
     - +1.031 ns
   * - core register skew, slow corner
     - 0.967 ns
     - 1.226 ns
   * - fabric mean minus core mean, slow corner
     - -0.150 ns
     - -0.072 ns
   * - wire length
     - 3.54 m
     - 3.52 m
   * - sign-off power, with the counted SRAM power
     - 37.76 mW (without it)
     - 54.81 mW

What failed or was not checked
------------------------------

- check-scan-enable fails on the ECO's fanout buffer above.
- ``make power-rate`` fails its phase check at 1.49 to 1.54%, so ``make
  signoff`` ends with ``FAIL checks power-rate``.
- The frame-average target of 8.5 mW is missed by 0.34 to 0.45 mW.
- The core register skew target of 0.30 ns stays missed (1.226 ns).
- ``signoff run --release`` was not run. It would fail the mutant bar, since
  extra benches don't count at a release and the locked bench alone catches
  25 of 30.
- The ECO rehearsal was not run on this database.
