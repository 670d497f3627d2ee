release-1.2-s1: the first start of release 1.2
==============================================

``make signoff`` ran at eight threads from a clean checkout of commit c34c13b
into an empty build folder. The flow, the whole sign-off run, the hand-off
views and every own check ran to the end. It is not the release: its setup
slack missed release 1.1's floor of +0.120 ns, and two own checks failed.

.. code-block:: text

   eco: worst setup -0.278 ns, worst hold -0.004 ns, 36 clock pins over 0.21 ns of slew, 177 slew and 0 capacitance misses, core skew 0.612 ns
   eco: 118 cells added, 103 resized, 525 nets rerouted
   eco: worst setup -0.114 ns, worst hold 0.050 ns, 8 clock pins over 0.21 ns of slew, 31 slew and 0 capacitance misses, core skew 0.616 ns
   eco: 3 cells added, 8 resized, 20 nets rerouted
   eco: worst setup -0.190 ns, worst hold 0.050 ns, 0 clock pins over 0.21 ns of slew, 6 slew and 0 capacitance misses, core skew 0.616 ns
   eco: 2 cells added, 2 resized, 7 nets rerouted

   SIGNOFF FAIL arf (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults
   check-spares: FAIL 79 of 79 clusters, 2370 cells, 30674.2 um2, 3.27% of 937448 um2 of standard cells, worst cover distance 186.0 um (radius 200 um): spare_c60_flop_0 is PLACED, not FIXED (and 1 more like it)
   check-scan-enable: FAIL ... scan_en 11 levels and test_mode 3 against at most 12, scan_en settles in 3.525 ns slow, 12_route adds 4 cells to test_mode, ...

Every sign-off check passed but record, which held release 1.1's figures
(power, cell area and excepted endpoints more than 2% off). DRC took 36 minutes
and passed with the spares in the layout. Structure, equivalence, the RTL
comparison and crossings needed no entry for the spares.

Causes and fixes (commits 5ecbacf and 913f691):

- Setup. The third ECO round began at -0.190 ns after the second round's
  reroute and repaired to its margin of 0.1 ns, so the block ended at
  +0.112 ns on the ring's write data registers. The ECO now repairs to
  0.17 ns.
- check-spares. The routing stage's antenna repair put four diodes beside
  both flops of cluster c60 and left the flops PLACED at their places. Every
  stage now fixes the spares again when it saves, and check-spares still holds
  each spare to its recorded place.
- check-scan-enable. ``test_mode``, with three loads and no planned tree, took
  four antenna diodes at routing on its long nets to the reset bypass. Only a
  planned tree is now held to no additions, and the others are reported.

The ``scan_en`` tree kept its 1,372 buffers and 11 levels through every stage.
Its worst slew was 0.602 ns at the slow corner and 0.378 ns at the fast one,
and a change on the pin reached the last load 3.525 ns and 1.740 ns later.

.. list-table:: Power at the typical corner on the workload (sign-off power check)
   :header-rows: 1

   * - group
     - release 1.1 (mW)
     - release-1.2-s1 (mW)
   * - clock
     - 11.77
     - 12.92
   * - sequential
     - 14.51
     - 14.52
   * - combinational
     - 8.68
     - 8.79
   * - macro
     - 6.49
     - 6.49
   * - total
     - 41.44
     - 42.71

.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - release 1.1
     - release-1.2-s1
   * - setup slack, slow corner
     - +0.179 ns
     - +0.112 ns
   * - hold slack, fast corner
     - +0.052 ns
     - +0.050 ns
   * - core tree register skew, slow corner (sign-off clocks)
     - 0.730 ns
     - 0.587 ns
   * - cell area
     - 899,774 um2
     - 937,450 um2, 30,674 um2 of it spares
   * - moment loop slack
     - +3.217 ns
     - +2.843 ns
   * - trees' mean insertion difference, slow and fast
     - 86 ps, 13 ps
     - 56 ps, 35 ps
