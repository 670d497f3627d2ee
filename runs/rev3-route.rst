rev3-route: revision 3 routed, signed off in part, and its power at the operating rate
=====================================================================================

The flow of commit 69d6159 (design and flow files equal to those on main since
then), synthesis to GDS at eight threads, then on its final database the
hand-off views, the project's own checks, ``signoff run`` whole and ``make
power-rate`` into folders of their own. The layout is runs/rev3-route.png.

Flow
----

Global routing, with 42 chained rebuffer cells taken out of setup repair's
results, ended with no overflow at -0.060 ns; detailed routing with no
violation and no antenna fault. Two ECO rounds on extracted parasitics
followed, as in every release since 1.0.

.. code-block:: text

   17_timing_arf_func: wns_slow_ns 0.161  wns_fast_ns 2.590  hold_slow_ns 0.092  hold_fast_ns 0.055
                       moment_loop_slack_ns 2.928  sram_read_slack_ns 1.535
   clock clk_core slow: 5855 registers, insertion 2.015 min 2.785 mean 2.982 max, skew 0.967 ns
   clock trees slow: fabric mean minus core mean -0.150 ns
   17_timing_arf_shift: wns_slow_ns 1.415  hold_fast_ns 0.055
   18_worst_paths: limits the clock: clock_gates, slack 0.161 ns

The group that limits the clock is the clock gates, the enables of the unit
gates at the pins. The core register skew is 0.967 ns, against release 1.1's
0.30 ns target, which stays missed (V5); most of it is one early group of
three loop-branch registers (run rev3-tree).

Own checks
----------

.. code-block:: text

   check-scan: PASS 8 chains, 7196 flops, lengths 669 to 977
   check-scan-enable: FAIL ... 11_global_route adds 1 cell to scan_en (fanout28690, sg13g2_buf_4)
   check-stim: PASS 129 of 129 output bits equal their input exactly 3 clk_core cycles earlier
   check-loop: PASS loop_slack_ns 2.928 over 243 moment registers, slow corner
   check-clock-trees: PASS mean insertion difference 148 ps at slow, 22 ps at fast (limit 150 ps at slow)
   check-util: PASS utilization 54.19%, die 2293.84 x 1529.23 um, aspect 1.5000
   check-spares: PASS 76 of 76 clusters, 2280 cells, worst cover distance 185.4 um (radius 200 um)

check-scan-enable fails: global routing's repair put a fanout buffer on one
net of the planned scan_en tree, after antenna repair had placed diodes on
it. The check now reports the router's antenna diodes on a planned net as a
note, as its description says (they load the net, which its slew and settling
figures hold, but change no repeater); four stand on scan_en's tree. The
buffer is a fault of the flow that the check rightly reports. check-clock-trees
passes with 2 ps to spare.

Sign-off
--------

``signoff run signoff/arf.toml`` whole, before the SRAM power correction
below was added to the configuration: lock, design, bench, gatesim (24 of 24
runs on both netlists), coverage, equiv, rtl, structure, crossings, frozen
(pins, pin order and outline of release 1.0), placement, macros, grid,
routing, antenna, power, ir, lvs, corners, parasitics, slack (39 items, both
modes and corners), clocks (16 items), electrical, sdc, constrained and
exceptions passed, and so did drc and goals. Mutants is open on its pending
row (25 of 30 over all modules), and record fails, because the committed
record (runs/signoff.csv) holds release 1.3's figures: power 37.758 mW against
42.711, wire length 3.54 m against 3.47 m and 1,002 excepted endpoints against
850. The record is renewed with the release.

.. code-block:: text

   SIGNOFF FAIL arf (not signed off): 29 passed; failed: record; open: mutants; not applicable: rebuilt, levels, faults
   figures: ... cell_area_um2=9.4755e+05 wire_length_um=3.5413e+06 power_mw=37.758 setup_slack_ns=0.16068 hold_slack_ns=0.055451

Power at the operating rate
---------------------------

``make power-rate`` on the final netlist, with the sign-off's typical
parasitics and port loads: 179,005 of 179,005 pins annotated in every window,
the locked workload through the harness within 0.01% of the sign-off's clock,
sequential and combinational groups, and in idle 81 registers and SRAMs
clocked, each on a line of tests/power/idle_clocks.txt. The run then failed
its own check that a frame's phases add up to the whole frame within 1%:
they fall short by 1.51 to 1.55% (0.54% in release 1.3), all in the engine's
sequential group, whose state-dependent energies it weights by products of
duties. The figures below are those of its tables. Corrected powers, mW:

.. list-table::
   :header-rows: 1

   * - window
     - release 1.3
     - revision 3
     - revision 3 target
   * - idle, two ticks, both clocks running
     - 12.67
     - 3.90 (clock 3.76)
     - at most 4.0, met
   * - two frames at the operating rate, burst cadence
     - 16.70
     - 8.75
     - at most 8.5, missed by 0.25
   * - two frames at the operating rate, spread cadence
     - 16.77
     - 8.87
     - at most 8.5, missed by 0.37
   * - peak, a frame's processing phase
     - 63.64
     - 63.50
     - reported
   * - sign-off workload
     - 55.63 (clock 12.93)
     - 54.76 (clock 12.70)
     - at most 44.0, missed (V4); clock at most 14.0, met

At the tree stage the idle clock was 2.55 mW and the frame 7.48 mW (run
rev3-tree): routing added about 1.2 mW of clock power in idle, almost all on
the free core branch's trunk, which reaches leaf gates over the whole die.
That trunk is the cause of both the narrow idle figure and the missed frame
average; the frame's idle phase alone is 1,782 nJ of 4,389 nJ. Peak and
workload power hardly change, because the ring reads that the result does
not use (V4) and the SRAMs (19.37 mW on the workload) dominate them.

The SRAM clock energy on the locked workload, counted by enable state,
against the engine's figure, gives ``power.macro_mw`` in signoff/arf.toml:
(17.864 - 2.125) / 6 = 2.623 mW for each 512x64 copy and (1.273 - 0.011) / 2
= 0.631 mW for each 256x64 copy.

What failed or was not checked
------------------------------

- check-scan-enable fails on the fanout buffer above.
- make power-rate fails its phase check at 1.54%.
- The frame-average target of 8.5 mW is missed by 0.25 to 0.37 mW.
- Sign-off with the corrected SRAM power, the release run and a clean
  ``make signoff`` were not run.
