release-1.2: an ECO-ready base on release 1.0's outline
======================================================

The release database was built by one ``make signoff`` at eight threads from a
clean checkout of commit 913f691 into an empty build folder, the third start
of release 1.2. The first start (c34c13b, run release-1.2-s1) ended below the
setup floor and failed two own checks, and the second (2b165f2) was stopped at
global route to take the fixes of both checks. No stage of this start was
reused from another. The release commit changes only documents and runs/ from
913f691.

.. code-block:: text

   eco: worst setup -0.278 ns, worst hold -0.004 ns, 36 clock pins over 0.21 ns of slew, 177 slew and 0 capacitance misses, core skew 0.612 ns
   eco: 118 cells added, 103 resized, 525 nets rerouted
   eco: worst setup 0.130 ns, worst hold 0.050 ns, 8 clock pins over 0.21 ns of slew, 31 slew and 0 capacitance misses, core skew 0.616 ns
   eco: 3 cells added, 9 resized, 22 nets rerouted
   eco: worst setup 0.054 ns, worst hold 0.050 ns, 0 clock pins over 0.21 ns of slew, 6 slew and 0 capacitance misses, core skew 0.616 ns
   eco: 2 cells added, 2 resized, 7 nets rerouted

The ECO's margin of 0.17 ns took the first round to +0.130 ns where the first
start had stopped at -0.114 ns, and the block ended at +0.219 ns.

Sign-off
--------

``make signoff`` ran its whole sign-off run, the hand-off views and every own
check. Its sign-off run failed record alone, because runs/signoff.csv still
held release 1.1's figures:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2067 s
   FAIL  record       13 of 16 items passed, 0 s
           fail cell_area_um2: 9.3746e+05, recorded as 8.9977e+05 (within 1.8e+04)
           fail excepted_endpoints: 850, recorded as 822 (within 0.02)
           fail power_mw: 42.711, recorded as 41.444 (within 0.829)
   SIGNOFF FAIL arf (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults
   checks: PASS check-scan check-scan-enable check-stim check-loop check-clock-trees check-util check-spares

The whole run was not repeated with the renewed record, for lack of time in
this session; the release run below covers every item but the extra DRC rules,
which the whole run passed. runs/signoff.csv was then renewed from this database with
``--record``, and ``signoff run signoff/arf.toml --release`` on the same
database, from the working checkout, compared the lock as well:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  crossings    5 of 5 items passed, 84 s
   PASS  frozen       3 of 3 items passed, 147 s
   PASS  antenna      1 of 1 items passed, 148 s
   PASS  placement    3 of 3 items passed, 151 s
   PASS  grid         7 of 7 items passed, 178 s
   PASS  equiv        6 of 6 items passed, 209 s
   PASS  parasitics   3 of 3 items passed, 209 s
   PASS  electrical   19 of 19 items passed, 210 s
   PASS  corners      12 of 12 items passed, 211 s
   PASS  slack        39 of 39 items passed, 211 s
   PASS  routing      6 of 6 items passed, 381 s
   PASS  bench        16 of 16 items passed, 397 s
   PASS  exceptions   3 of 3 items passed, 404 s
   PASS  clocks       16 of 16 items passed, 405 s
   PASS  constrained  19 of 19 items passed, 405 s
   PASS  sdc          21 of 21 items passed, 406 s
   PASS  macros       11 of 11 items passed, 408 s
   PASS  power        4 of 4 items passed, 409 s
   PASS  coverage     3 of 3 items passed, 413 s
   PASS  lvs          11 of 11 items passed, 619 s
   PASS  rtl          6 of 6 items passed, 734 s
   PASS  ir           2 of 2 items passed, 804 s
   PASS  gatesim      24 of 24 items passed, 819 s
   PASS  drc          3 of 3 items passed, 865 s
   PASS  mutants      2 of 2 items passed, 953 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS arf: 31 passed; not applicable: rebuilt, levels, faults

Own checks on the same database, from the scripts of the release commit:

.. code-block:: text

   check-scan: PASS 8 chains, 7190 flops, lengths 669 to 976, pattern out after exactly the length on 8 of 8, no chain mixes clk_core and clk_fabric
   check-stim: PASS 129 of 129 output bits equal their input exactly 3 clk_core cycles earlier, 129 of 129 output pins at the x of their input pin, through core and fabric resets
   check-loop: PASS loop_slack_ns 2.843 over 243 moment registers, slow corner
   check-clock-trees: PASS mean insertion difference 56 ps at slow, 35 ps at fast (limit 150 ps at slow)
   check-util: PASS utilization 54.12% (724624 um2 in 35959 cells and 1086976 um2 in 8 macros on a 2253.12 x 1485.54 um core), die 2293.84 x 1529.23 um, aspect 1.5000
   checks: PASS check-scan check-scan-enable check-stim check-loop check-clock-trees check-util check-spares
   check-cases: PASS 22 of 22 bad inputs failed their check
   eco-cases: PASS 20 of 20
   check-handoff: PASS 12 items on build/handoff
   check-handoff-cases: PASS 45 of 45 cases as intended

Spare cells
-----------

79 clusters of 30 cells: 63 on the grid, one each at the register file, the
blanking sequencer, the fit unit and the output formatter, and 12 where grid
clusters had moved out of a keep-out. check-spares on the final database:

.. code-block:: text

   check-spares: spares by master: sg13g2_a21oi_1 158 (1433 um2), sg13g2_a22oi_1 79 (860 um2), sg13g2_antennanp 158 (860 um2), sg13g2_buf_2 158 (1433 um2), sg13g2_inv_1 158 (860 um2), sg13g2_mux2_1 79 (1433 um2), sg13g2_nand2_1 237 (1720 um2), sg13g2_nand3_1 79 (717 um2), sg13g2_nor2_1 158 (1147 um2), sg13g2_o21ai_1 158 (1433 um2), sg13g2_sdfrbpq_1 158 (10034 um2), sg13g2_slgcp_1 79 (2437 um2), sg13g2_tiehi 79 (573 um2), sg13g2_tielo 474 (3440 um2), sg13g2_xnor2_1 158 (2293 um2)
   check-spares: design cells by function: buf 9574, sdfrbpq 7190, nand2 5630, a21oi 3389, inv 3199, o21ai 3164, xnor2 2913, nor2 2755, nand2b 1472, nand3 1375, a22oi 1192, nor3 911
   check-spares: PASS 79 of 79 clusters, 2370 cells, 30674.2 um2, 3.27% of 937459 um2 of standard cells, worst cover distance 186.0 um (radius 200 um)

72 clusters take ``clk_core`` and 7 ``clk_fabric``. Each cluster's clock gate
hangs 7 or 8 stages below its clock pin, its gated net carries the two spare
flops (room for six more), and the flops' scan enable nets carry seven loads of
eight. The cover map is the layout picture below, with each cluster marked in
red over the GDS.

.. image:: release-1.2.png
   :width: 600

Scan enable tree
----------------

.. code-block:: text

   slow scan_en: 1373 nets, 1372 repeaters in 11 levels, largest fanout 7, 9498 pins, worst slew 0.602 ns at scan_en_tree_1324/A
   fast scan_en: 1373 nets, 1372 repeaters in 11 levels, largest fanout 7, 9498 pins, worst slew 0.378 ns at scan_en_tree_1324/A
   scan_en latest arrival slow 3.525 ns at u_moment_loop.u_store_odd.read_data[42]_reg/SCE
   scan_en latest arrival fast 1.740 ns at u_moment_loop.u_store_odd.read_data[42]_reg/SCE
   check-scan-enable: PASS worst slew 0.602 ns slow, 0.378 ns fast, largest fanout 7, 1372 repeaters, test_mode worst slew 0.276 ns slow, 0 pins over a limit, scan_en 11 levels and test_mode 3 against at most 12, scan_en settles in 3.525 ns slow

No stage after the tree added, resized or removed a cell of it (10_cts to
final). ``test_mode``, which keeps its repaired net of two buffers, took four
antenna diodes at routing, which the check reports.

Power and trees
---------------

.. list-table:: Workload power at the typical corner (sign-off power check)
   :header-rows: 1

   * - group
     - release 1.1 (mW)
     - release 1.2 (mW)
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

.. list-table:: Clock trees, slow corner unless named
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - core tree register skew (sign-off clocks)
     - 0.730 ns
     - 0.587 ns
   * - core and fabric mean insertion
     - not recorded
     - 2.813 ns, 2.754 ns
   * - trees' mean insertion difference, slow and fast
     - 86 ps, 13 ps
     - 56 ps, 35 ps
   * - clock slew, typical corner
     - 131 ps
     - 129 ps

The clock power rose by 1.15 mW. The 79 spare clock gates, each on a clock
leaf, are part of it; the rest was not split out. The core skew fell from
0.730 to 0.587 ns with no change to the tree's method; its target of 0.30 ns
stays open.

Worst path of each group
------------------------

Slow corner, functional mode, extracted parasitics (worst-path report):

.. code-block:: text

   group           slack  endpoint
   moment_loop     0.319  u_moment_loop.moment_2_q[25]_reg/D
   fit_sum         3.180  u_fit.total_sum_q[48]_reg/D
   fit_stages      0.331  u_fit.g_four.g_column[2].digit_q[7]_reg/D
   sram_read       1.555  u_ring.u_bank_4.read_data[53]_reg/D
   ring_sample     0.960  u_ring.sample_q[1][3]_reg/D
   sram_inputs     4.988  u_ring.u_bank_0.u_macro/A_WEN
   ring_write      0.356  u_ring.u_bank_5.write_data_q[2]_reg/D
   clock_gates     0.914  u_ring.u_bank_3.u_data_gate.u_cell/GATE
   control         0.559  u_ring_writer.framing_count_q[13]_reg/D
   rd_in           0.220  u_ring_writer.port_tick_q[4]_reg/D
   rd_out          2.617  rd_ready
   out_in          0.985  u_out_fmt.u_out_gate.u_cell/GATE
   out_out         3.998  out_data[0]
   stim_in         1.740  u_stim_pipe.u_stage1_gate.u_cell_copy3/GATE
   stim_out        2.949  stim_out_data[127]
   s_axi_in        7.340  u_axil_regs.read_ready_q_reg/D
   s_axi_out       8.734  s_axi_awready
   sram_clock      1.555  u_ring.u_bank_4.read_data[53]_reg/D

ECO rehearsal
-------------

``make eco-rehearsal`` at three threads on the release database wrote the
same change list as on release-1.2-s1 (runs/eco-rehearsal-s1.rst, where it is
given in full): an inverter pair on one net in each quarter, from clusters c71,
c65, c63 and c70, and a spare flop of cluster c11 cloning
``u_axil_regs.g_weight[53].g_lane[1].lane_q[7]`` with its data, clock enable
and reset, taking one of its two loads. 21 spare pins were joined, 7 load pins
moved and 24 nets rerouted, with no spare diode needed and no instance changed.
Setup slack at the slow corner was +0.219 ns before and after, and hold at the
fast corner +0.050 ns.

``signoff run signoff/arf_eco.toml`` whole on the rehearsal, with ``[frozen]``
keeping the base layers, pins, pin order and outline of the release database,
after its record row was renewed from this rehearsal:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 175 s
   PASS  equiv        6 of 6 items passed, 432 s
   PASS  rtl          6 of 6 items passed, 1454 s
   PASS  drc          3 of 3 items passed, 2174 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS arf_eco: 31 passed; not applicable: rebuilt, levels, faults

Frozen figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
nets_rerouted 27. Setup slack at sign-off +0.220 ns, hold +0.050 ns. The
rehearsal's database is not the release: it shows that spares in each quarter
are reached in metal alone.
