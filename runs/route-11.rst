route-8 to route-11: the small-buffer trees routed
==================================================

Both ran ``make signoff`` from a clean checkout into an empty build folder at
eight threads. route-8 (commit c597bb7) carried trial 9 of tree-1 and route-9
(commit 51aad42) trial 11. route-8 was stopped in its first ECO round, once
its routed skew had been read. route-9 ran to the end of its sign-off run.

The trees held their power once routed. route-9's sign-off run measured
42.3 mW for the block, against 54.9 mW in release 1.0, with setup slack
+0.124 ns, hold +0.092 ns slow and +0.054 ns fast, and every sign-off check
passing but record, which still held release 1.0's figures.

The skew did not hold. At the slow corner, core tree:

.. list-table::
   :header-rows: 1

   * - run
     - tree stage
     - global route
     - routed, extracted
     - final
   * - route-8
     - 0.353
     - 0.552
     - 0.995
     - not reached
   * - route-9
     - 0.268
     - 0.362
     - 0.600
     - 0.679

route-8's late registers sat in the strip between ring banks 1 and 3, which
the macros close on three sides. The tree builder had hung their leaf nets on
a buf_4 below the odd moment store, so the route went round the macros:

.. code-block:: text

   Net clknet_5_30_0_clk_core
    Wire capacitance: 0.324-0.324
   0.350    0.560    0.484   10.202 ^ clkbuf_5_30_0_clk_core/X (sg13g2_buf_4)
   0.047    0.116    0.531   10.734 ^ clkbuf_leaf_89_clk_core/X (sg13g2_buf_4)

228 registers came out over 3.2 ns against a mean of 2.84 ns. In route-9 the
global route stage had padded groups from its own estimates, and the latest
registers were the output formatter's entries behind two such pads, up to
0.3 ns late once routed. In its final database the fit stage's latest
registers also sat behind leaf buffers that the ECO had added under slow
clock pins.

A balance on the extracted parasitics in the ECO was tried on route-9's
routed database (pads for early groups, pads removed or drivers upsized for
late ones, nine passes): 0.600 ns before the round and 0.596 ns after its
reroute, with 625 cells added, so it was not kept. The fixes that followed:
the global route stage no longer pads (commit ba77956), and the ECO upsizes the
driver of a slow clock pin instead of adding a level below it (commit 9bdc720).
The check of the scan enable network passes on route-9 (0.972 ns of slew at
the slow corner, largest fanout 8 without the antenna diodes).

route-10 (commit 5d52ff1) had no balance at global route at all. Its core tree
read 1.005 ns there, with the global route's parasitics, as the detouring nets
of route-8 came back, so it was stopped. The global route stage now upsizes,
of the three buffers above each late group, the one with the slowest output,
up to buf_16, and places no pads (commit 25be2d4). On route-10's tree that
stage gave 0.639 ns. route-11 (commits 25be2d4 and 0d7a1c6) stopped twice in
that stage with EST-0104 after the resizes. A placement estimate after the
reroute clears the resizer's state (commit e8b3484). route-11 also showed that
the RTL change of finding R7 had moved the die by 0.15 um, since the floorplan
derived it from the synthesized area, so the floorplan now keeps release 1.0's
outline (commit 8f3ab51).
