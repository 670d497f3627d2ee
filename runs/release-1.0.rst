release-1.0: the signed-off block
=================================

The release database was built by ``make signoff`` at eight threads from a
clean checkout of commit 22fdf36 into an empty build folder. That run was
stopped during the first ECO round, because route-7, the same commit built
from the route-6 database, had just shown that repair_design leaves the slew
miss at u_ring.u_bank_1.u_macro/A_DIN[41] (0.637 ns against 0.595 ns). It
estimates the routed nets again and does not see what the extracted
parasitics show. Each ECO round now reads the macro pins over their slew
limit from the extracted parasitics and puts the driver's loads that lie
50 um or more beyond the pin behind a buffer beside the driver (commit
0982323). ``make signoff`` at 0982323 in the same build folder then reused
synthesis to the route extraction, whose inputs had not changed (the stages
are stamped by content), and redid the ECO and every later stage, the hand-off
views, the whole ``signoff run`` and every own check. The
release commit changes only documents and runs/ from 0982323.

.. code-block:: text

   eco: worst setup -0.449 ns, worst hold -0.027 ns, 1 clock pins over 0.18 ns of slew, 121 slew and 1 capacitance misses
   eco: 1 macro pins over their slew limit, 1 drivers relieved of far loads
   eco: 227 cells added, 20 resized, 479 nets rerouted
   eco: worst setup -0.545 ns, worst hold 0.053 ns, 0 clock pins over 0.18 ns of slew, 47 slew and 2 capacitance misses
   eco: 8 cells added, 4 resized, 15 nets rerouted

The slew misses that the ECO counts besides the macro pin lie on the scan
enable tree, which both sign-off modes hold constant. The second round
repaired the setup that the first round's rerouting lost.

Sign-off on the release database:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 20 s
   PASS  bench        16 of 16 items passed, 44 s
   PASS  placement    3 of 3 items passed, 61 s
   PASS  equiv        6 of 6 items passed, 67 s
   PASS  crossings    5 of 5 items passed, 68 s
   PASS  antenna      1 of 1 items passed, 78 s
   PASS  grid         7 of 7 items passed, 107 s
   PASS  parasitics   3 of 3 items passed, 121 s
   PASS  electrical   19 of 19 items passed, 122 s
   PASS  corners      12 of 12 items passed, 123 s
   PASS  slack        39 of 39 items passed, 124 s
   PASS  coverage     3 of 3 items passed, 184 s
   PASS  clocks       16 of 16 items passed, 215 s
   PASS  exceptions   3 of 3 items passed, 216 s
   PASS  constrained  19 of 19 items passed, 217 s
   PASS  macros       11 of 11 items passed, 226 s
   PASS  power        4 of 4 items passed, 240 s
   PASS  sdc          21 of 21 items passed, 242 s
   PASS  gatesim      24 of 24 items passed, 279 s
   PASS  routing      6 of 6 items passed, 279 s
   PASS  ir           2 of 2 items passed, 330 s
   PASS  rtl          7 of 7 items passed, 427 s
   PASS  mutants      2 of 2 items passed, 430 s
   PASS  lvs          11 of 11 items passed, 500 s
   PASS  drc          3 of 3 items passed, 1853 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS arf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The build folder's checkout had no copy of the locked limits beside it, so
lock was not compared there. ``signoff run signoff/arf.toml --release`` on the
same database, from the working checkout of the release commit, compared it
and gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 276 s
   PASS  slack        39 of 39 items passed, 277 s
   PASS  drc          3 of 3 items passed, 661 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS arf: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks in the same ``make signoff``:

.. code-block:: text

   check-scan: PASS 8 chains, 7190 flops, lengths 669 to 976, pattern out after exactly the length on 8 of 8, no chain mixes clk_core and clk_fabric
   check-stim: PASS 129 of 129 output bits equal their input exactly 3 clk_core cycles earlier, 129 of 129 output pins at the x of their input pin, through core and fabric resets
   check-loop: PASS loop_slack_ns 2.784 over 243 moment registers, slow corner
   check-clock-trees: PASS mean insertion difference 100 ps at slow, 30 ps at fast (limit 150 ps at slow)
   check-util: PASS utilization 54.13% (724876 um2 in 35961 cells and 1086976 um2 in 8 macros on a 2253.12 x 1485.54 um core), die 2293.84 x 1529.23 um, aspect 1.5000
   checks: PASS check-scan check-stim check-loop check-clock-trees check-util
   check-handoff: PASS 12 items on build/handoff
   xprop_check: PASS

Worst setup path of each path group at the slow corner in func mode
(``make worst-paths``). What limits the clock today is skew on the core tree:
the control path from the output formatter's credit return into the
sequencer's frame count (7.1 ns of data path) is clocked 0.48 ns earlier at
its capture flop than at its launch flop, and the ring's lane select into its
sample registers 0.52 ns earlier.

.. code-block:: text

   block worst setup slack 0.120 ns, worst hold slack 0.057 ns
   group           slack  endpoint
   moment_loop     0.462  u_moment_loop.u_sequencer.issue_tick[15]_reg/D
   fit_sum         3.931  u_fit.total_sum_q[26]_reg/D
   sram_read       1.132  u_ring.u_bank_4.read_data[3]_reg/D
   ring_sample     0.292  u_ring.sample_q[1][14]_reg/D
   sram_inputs     5.481  u_moment_loop.u_store_odd.u_macro/A_WEN
   clock_gates     0.712  u_moment_loop.u_load_gate.u_cell/GATE
   control         0.120  u_moment_loop.u_sequencer.stage_frame_q[11]_reg/D
   rd_in           0.370  u_ring_writer.port_tick_q[15]_reg/D
   rd_out          2.904  rd_ready
   out_in          1.587  u_out_fmt.count_q[3]_reg/D
   out_out         3.238  out_data[28]
   stim_in         1.669  u_stim_pipe.u_stage1_gate.u_cell/GATE
   stim_out        2.289  stim_out_data[46]
   s_axi_in        7.586  u_axil_regs.write_ready_q_reg/D
   s_axi_out       8.313  s_axi_awready
   sram_clock      1.132  u_ring.u_bank_4.read_data[3]_reg/D
   limits the clock: control, slack 0.120 ns

Each group's path, with the clock arrival at both ends and the three largest
stage delays. For a port, the clock shown at the port's end is that of the
reference register from which the port budget is counted.

.. code-block:: text

   moment_loop
     startpoint     u_moment_loop.u_sequencer.emitting_q_reg/Q
     endpoint       u_moment_loop.u_sequencer.issue_tick[15]_reg/D
     slack          0.462 ns, required 9.656, arrival 9.194
     launch clock   clk_core at u_moment_loop.u_sequencer.emitting_q_reg/CLK, 2.558 ns after its edge at 0.000
     capture clock  clk_core at u_moment_loop.u_sequencer.issue_tick[15]_reg/CLK, 2.181 ns after its edge at 8.138
     largest stages  0.473 place19301/X (sg13g2_buf_1)
                     0.463 _32749_/Y (sg13g2_a22oi_1)
                     0.411 u_moment_loop.u_sequencer.emitting_q_reg/Q (sg13g2_sdfrbpq_1)

   fit_sum
     startpoint     u_fit.g_four.g_column[2].product_carry_q[23]_reg/Q
     endpoint       u_fit.total_sum_q[26]_reg/D
     slack          3.931 ns, required 9.650, arrival 5.718
     launch clock   clk_core at u_fit.g_four.g_column[2].product_carry_q[23]_reg/CLK, 2.348 ns after its edge at 0.000
     capture clock  clk_core at u_fit.total_sum_q[26]_reg/CLK, 2.031 ns after its edge at 8.138
     largest stages  0.662 _59732_/Y (sg13g2_a22oi_1)
                     0.528 u_fit.g_four.g_column[2].product_carry_q[23]_reg/Q (sg13g2_sdfrbpq_1)
                     0.467 _59716_/Y (sg13g2_a21oi_1)

   sram_read
     startpoint     u_ring.u_bank_4.u_macro/A_DOUT[3]
     endpoint       u_ring.u_bank_4.read_data[3]_reg/D
     slack          1.132 ns, required 9.597, arrival 8.465
     launch clock   clk_core at u_ring.u_bank_4.u_macro/A_CLK, 1.682 ns after its edge at 0.000
     capture clock  clk_core at u_ring.u_bank_4.read_data[3]_reg/CLK, 2.036 ns after its edge at 8.138
     sram clock     0.354 ns ahead of the flop clock
     largest stages  6.783 u_ring.u_bank_4.u_macro/A_DOUT[3] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                     0.000 u_ring.u_bank_4.read_data[3]_reg/D (sg13g2_sdfrbpq_1)

   ring_sample
     startpoint     u_ring.select_lane_q[0][4]_reg/Q
     endpoint       u_ring.sample_q[1][14]_reg/D
     slack          0.292 ns, required 9.615, arrival 9.324
     launch clock   clk_core at u_ring.select_lane_q[0][4]_reg/CLK, 2.656 ns after its edge at 0.000
     capture clock  clk_core at u_ring.sample_q[1][14]_reg/CLK, 2.132 ns after its edge at 8.138
     largest stages  0.776 u_ring.select_lane_q[0][4]_reg/Q (sg13g2_sdfrbpq_2)
                     0.671 _42603_/X (sg13g2_a21o_1)
                     0.616 _43384_/Y (sg13g2_nand2b_1)

   sram_inputs
     startpoint     u_moment_loop.u_store_odd.write_enable_q_reg/Q
     endpoint       u_moment_loop.u_store_odd.u_macro/A_WEN
     slack          5.481 ns, required 8.495, arrival 3.014
     launch clock   clk_core at u_moment_loop.u_store_odd.write_enable_q_reg/CLK, 2.649 ns after its edge at 0.000
     capture clock  clk_core at u_moment_loop.u_store_odd.u_macro/A_CLK, 1.085 ns after its edge at 8.138
     sram clock     1.564 ns ahead of the flop clock
     largest stages  0.365 u_moment_loop.u_store_odd.write_enable_q_reg/Q (sg13g2_sdfrbpq_1)
                     0.001 u_moment_loop.u_store_odd.u_macro/A_WEN (RM_IHPSG13_1P_256x64_c2_bm_bist)

   clock_gates
     startpoint     u_out_fmt.return_q_reg/Q
     endpoint       u_moment_loop.u_load_gate.u_cell/GATE
     slack          0.712 ns, required 8.879, arrival 8.167
     launch clock   clk_core at u_out_fmt.return_q_reg/CLK, 2.642 ns after its edge at 0.000
     capture clock  clk_core at u_moment_loop.u_load_gate.u_cell/CLK, 1.298 ns after its edge at 8.138
     largest stages  0.683 u_out_fmt.return_q_reg/Q (sg13g2_sdfrbpq_1)
                     0.579 load_slew26519/X (sg13g2_buf_1)
                     0.448 place19141/X (sg13g2_buf_1)

   control
     startpoint     u_out_fmt.return_q_reg/Q
     endpoint       u_moment_loop.u_sequencer.stage_frame_q[11]_reg/D
     slack          0.120 ns, required 9.876, arrival 9.756
     launch clock   clk_core at u_out_fmt.return_q_reg/CLK, 2.642 ns after its edge at 0.000
     capture clock  clk_core at u_moment_loop.u_sequencer.stage_frame_q[11]_reg/CLK, 2.163 ns after its edge at 8.138
     largest stages  0.683 u_out_fmt.return_q_reg/Q (sg13g2_sdfrbpq_1)
                     0.374 _32051_/Y (sg13g2_xnor2_1)
                     0.346 place19554/X (sg13g2_buf_1)

   rd_in
     startpoint     rd_valid
     endpoint       u_ring_writer.port_tick_q[15]_reg/D
     slack          0.370 ns, required 9.662, arrival 9.293
     launch clock   clk_core at u_out_fmt.out_data_q[17]_reg/CLK, 2.386 ns after its edge at 0.000
     capture clock  clk_core at u_ring_writer.port_tick_q[15]_reg/CLK, 2.124 ns after its edge at 8.138
     largest stages  0.426 _64991_/Y (sg13g2_nor3_1)
                     0.424 place20316/X (sg13g2_buf_1)
                     0.422 input23579/X (sg13g2_buf_2)

   rd_out
     startpoint     u_ring_writer.ready_q_reg/Q
     endpoint       rd_ready
     slack          2.904 ns, required 6.574, arrival 3.670
     launch clock   clk_core at u_ring_writer.ready_q_reg/CLK, 2.476 ns after its edge at 0.000
     capture clock  clk_core at u_out_fmt.out_data_q[17]_reg/CLK, 2.386 ns after its edge at 8.138
     largest stages  0.414 place18134/X (sg13g2_buf_2)
                     0.408 output23834/X (sg13g2_buf_1)
                     0.368 u_ring_writer.ready_q_reg/Q (sg13g2_sdfrbpq_1)

   out_in
     startpoint     out_ready
     endpoint       u_out_fmt.count_q[3]_reg/D
     slack          1.587 ns, required 9.696, arrival 8.110
     launch clock   clk_core at u_out_fmt.out_data_q[17]_reg/CLK, 2.386 ns after its edge at 0.000
     capture clock  clk_core at u_out_fmt.count_q[3]_reg/CLK, 2.156 ns after its edge at 8.138
     largest stages  0.522 place21769/X (sg13g2_buf_1)
                     0.399 _33474_/Y (sg13g2_xnor2_1)
                     0.366 _33468_/Y (sg13g2_nand2b_1)

   out_out
     startpoint     u_out_fmt.out_data_q[28]_reg/Q
     endpoint       out_data[28]
     slack          3.238 ns, required 6.974, arrival 3.736
     launch clock   clk_core at u_out_fmt.out_data_q[28]_reg/CLK, 2.380 ns after its edge at 0.000
     capture clock  clk_core at u_out_fmt.out_data_q[17]_reg/CLK, 2.386 ns after its edge at 8.138
     largest stages  0.734 hold26731/X (sg13g2_dlygate4sd3_1)
                     0.393 u_out_fmt.out_data_q[28]_reg/Q (sg13g2_sdfrbpq_1)
                     0.228 output23789/X (sg13g2_buf_1)

   stim_in
     startpoint     stim_in_valid
     endpoint       u_stim_pipe.u_stage1_gate.u_cell/GATE
     slack          1.669 ns, required 9.062, arrival 7.392
     launch clock   clk_core at u_out_fmt.out_data_q[17]_reg/CLK, 2.386 ns after its edge at 0.000
     capture clock  clk_core at u_stim_pipe.u_stage1_gate.u_cell/CLK, 1.420 ns after its edge at 8.138
     largest stages  0.645 hold26476/X (sg13g2_dlygate4sd3_1)
                     0.243 input23764/X (sg13g2_buf_1)
                     0.015 stim_in_valid (in)

   stim_out
     startpoint     u_stim_pipe.stage3_data_q[46]_reg/Q
     endpoint       stim_out_data[46]
     slack          2.289 ns, required 6.174, arrival 3.886
     launch clock   clk_core at u_stim_pipe.stage3_data_q[46]_reg/CLK, 2.274 ns after its edge at 0.000
     capture clock  clk_core at u_out_fmt.out_data_q[17]_reg/CLK, 2.386 ns after its edge at 8.138
     largest stages  0.789 hold26682/X (sg13g2_dlygate4sd3_1)
                     0.526 u_stim_pipe.stage3_data_q[46]_reg/Q (sg13g2_sdfrbpq_1)
                     0.293 output23952/X (sg13g2_buf_1)

   s_axi_in
     startpoint     s_axi_awvalid
     endpoint       u_axil_regs.write_ready_q_reg/D
     slack          7.586 ns, required 18.003, arrival 10.416
     launch clock   clk_fabric at u_axil_regs.g_weight[41].g_lane[0].lane_q[5]_reg/CLK, 2.485 ns after its edge at 0.000
     capture clock  clk_fabric at u_axil_regs.write_ready_q_reg/CLK, 2.305 ns after its edge at 16.276
     largest stages  0.592 hold26734/X (sg13g2_dlygate4sd3_1)
                     0.280 _60851_/Y (sg13g2_nor3_1)
                     0.263 _60855_/X (sg13g2_and3_1)

   s_axi_out
     startpoint     u_axil_regs.write_ready_q_reg/Q
     endpoint       s_axi_awready
     slack          8.313 ns, required 12.011, arrival 3.697
     launch clock   clk_fabric at u_axil_regs.write_ready_q_reg/CLK, 2.548 ns after its edge at 0.000
     capture clock  clk_fabric at u_axil_regs.g_weight[41].g_lane[0].lane_q[5]_reg/CLK, 2.485 ns after its edge at 16.276
     largest stages  0.547 u_axil_regs.write_ready_q_reg/Q (sg13g2_sdfrbpq_1)
                     0.335 place18420/X (sg13g2_buf_1)
                     0.266 output23836/X (sg13g2_buf_1)

   sram_clock
     startpoint     u_ring.u_bank_4.u_macro/A_DOUT[3]
     endpoint       u_ring.u_bank_4.read_data[3]_reg/D
     slack          1.132 ns, required 9.597, arrival 8.465
     launch clock   clk_core at u_ring.u_bank_4.u_macro/A_CLK, 1.682 ns after its edge at 0.000
     capture clock  clk_core at u_ring.u_bank_4.read_data[3]_reg/CLK, 2.036 ns after its edge at 8.138
     sram clock     0.354 ns ahead of the flop clock
     largest stages  6.783 u_ring.u_bank_4.u_macro/A_DOUT[3] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                     0.000 u_ring.u_bank_4.read_data[3]_reg/D (sg13g2_sdfrbpq_1)

   worst hold
     startpoint     u_ring.u_bank_5.address_q[8]_reg/Q
     endpoint       u_ring.u_bank_5.u_macro/A_ADDR[8]
     slack          0.057 ns, required 2.432, arrival 2.488
     launch clock   clk_core at u_ring.u_bank_5.address_q[8]_reg/CLK, 2.148 ns after its edge at 0.000
     capture clock  clk_core at u_ring.u_bank_5.u_macro/A_CLK, 1.611 ns after its edge at 0.000
     sram clock     0.537 ns ahead of the flop clock
     largest stages  0.339 u_ring.u_bank_5.address_q[8]_reg/Q (sg13g2_sdfrbpq_1)
                     0.001 u_ring.u_bank_5.u_macro/A_ADDR[8] (RM_IHPSG13_1P_512x64_c2_bm_bist)

.. list-table::
   :header-rows: 1

   * - figure
     - route-6
     - release-1.0
   * - setup slack, final (ns)
     - +0.008
     - +0.120
   * - hold slack, slow and fast corners (ns)
     - +0.057, +0.036
     - +0.057, +0.036
   * - shift mode setup (ns)
     - +2.982
     - +2.98
   * - moment loop slack, own check (ns)
     - +2.784
     - +2.784
   * - mean insertion difference of the trees, slow and fast (ps)
     - 114, 34
     - 100, 30
   * - power, static drop
     - 54.9 mW, 0.18%
     - 54.9 mW, 0.18%
   * - slew misses in sign-off
     - 1
     - 0

Wall time: 38 minutes from the empty folder to the stop in the ECO, then 63 minutes from the ECO to the end of the own checks. Not run or not judged: density DRC, the SRAMs' insides
(black boxes in DRC and LVS), glitch power (the activity comes from a
simulation without cell delays). ``signoff run --release`` gives a release
verdict, which leaves out the extra benches and, at this size, the kit's extra
DRC rules that the whole run includes.

.. image:: release-1.0.png
   :width: 600
