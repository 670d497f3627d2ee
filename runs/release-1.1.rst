release-1.1: clock power recovered on release 1.0's outline
===========================================================

The release database was built by ``make signoff`` at eight threads from a
clean checkout of commit 8f3ab51 into an empty build folder. That start
stopped at the global route stage with EST-0104, when the fabric root took a
delay buffer after the clock resizes. ``make signoff`` then went on in the same
build folder at each of the commits that followed, and reused every stage
whose inputs had not changed (the stages are stamped by content):

- 00f9ed2 (a fresh estimate before the fabric root's delay buffers): from the
  global route on. The second ECO round began at +0.004 ns of setup and its
  rerouting ended at -0.219 ns.
- e4e2a93 (a third ECO round): from the second ECO round on. Setup +0.179 ns.
- db8f65c (a path group for the ring's write data): the worst-path report
  and everything after it. The sign-off run failed record only, with power
  2.08% below route-9's recorded 42.324 mW.
- 57d29f1 (runs/signoff.csv renewed from this database): the whole
  sign-off run, every own check and the hand-off checks.

The release commit changes only documents and runs/ from 57d29f1.

.. code-block:: text

   eco: worst setup 0.165 ns, worst hold -0.234 ns, 40 clock pins over 0.21 ns of slew, 206 slew and 0 capacitance misses, core skew 0.762 ns
   eco: 6 drivers of slow clock pins upsized
   eco: 146 cells added, 110 resized, 585 nets rerouted
   eco: worst setup 0.004 ns, worst hold 0.031 ns, 0 clock pins over 0.21 ns of slew, 17 slew and 0 capacitance misses, core skew 0.766 ns
   eco: 10 cells added, 10 resized, 43 nets rerouted
   eco: worst setup -0.219 ns, worst hold 0.052 ns, 3 clock pins over 0.21 ns of slew, 5 slew and 0 capacitance misses, core skew 0.767 ns
   eco: 1 drivers of slow clock pins upsized
   eco: 0 cells added, 2 resized, 4 nets rerouted

Sign-off on the release database:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 26 s
           note: unread inputs that are listed: 19
   PASS  placement    3 of 3 items passed, 47 s
   PASS  antenna      1 of 1 items passed, 68 s
   PASS  bench        16 of 16 items passed, 71 s
   PASS  grid         7 of 7 items passed, 106 s
   PASS  crossings    5 of 5 items passed, 108 s
           note: declared related, and left to timing where the SDC times them together: clk_core, clk_fabric
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 118 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  parasitics   3 of 3 items passed, 169 s
   PASS  electrical   19 of 19 items passed, 173 s
           note: 512 listed macro pins are held to the SDC's limits in place of their own
           note: antenna diodes count as capacitance, and not as fanout
   PASS  slack        39 of 39 items passed, 176 s
   PASS  corners      12 of 12 items passed, 181 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  macros       11 of 11 items passed, 190 s
   PASS  frozen       3 of 3 items passed, 192 s
   PASS  coverage     3 of 3 items passed, 202 s
           note: 18 points in constant functions, or in code that constants switch off, are not counted
   PASS  exceptions   3 of 3 items passed, 278 s
   PASS  clocks       16 of 16 items passed, 278 s
   PASS  constrained  19 of 19 items passed, 278 s
           note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_fabric_n
   PASS  sdc          21 of 21 items passed, 283 s
   PASS  gatesim      24 of 24 items passed, 373 s
   PASS  power        4 of 4 items passed, 388 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  routing      6 of 6 items passed, 395 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   PASS  rtl          6 of 6 items passed, 398 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  ir           2 of 2 items passed, 456 s
           note: static, with ideal supplies: VSS over its 17 pin shapes on TopMetal1; VDD over its 17 pin shapes on TopMetal1
   PASS  mutants      2 of 2 items passed, 520 s
           note: survivor 1 (all): rtl/arf_ring.sv:39: u_moment_loop.u_sequencer.issue_read_bank[3] stuck at 1 in 'read_bank[stream] == bank', in the logic of u_ring.g_port[5].read_hit (Yosys's $eq, pin A, bit 0 of 3)
           note: survivor 16 (all): rtl/arf_sync_bit.sv:12: u_axil_regs.u_clear_sync.sync_q[0] stuck at 1 (Yosys's $aldff, pin Q, bit 0 of 2)
           note: survivor 104 (control): rtl/arf_burst_seq.sv:172: u_moment_loop.u_sequencer.prefetch_sent_q inverted
           note: survivor 110 (control): rtl/arf_ring_writer.sv:137: u_ring_writer.tick_start_q is never reset
   PASS  lvs          11 of 11 items passed, 619 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 2090 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
           note: the design's goal.claimed (1.0) is not judged; this run gives 1
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS arf: 30 passed; not applicable: lock, rebuilt, levels, faults

``signoff run signoff/arf.toml --release`` on the same database, from the
working checkout, compared the lock as well:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 104 s
   PASS  slack        39 of 39 items passed, 109 s
   PASS  frozen       3 of 3 items passed, 175 s
   PASS  clocks       16 of 16 items passed, 241 s
   PASS  rtl          6 of 6 items passed, 391 s
   PASS  drc          3 of 3 items passed, 617 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS arf: 31 passed; not applicable: rebuilt, levels, faults

Own checks in the same ``make signoff``:

.. code-block:: text

   check-scan: PASS 8 chains, 7190 flops, lengths 669 to 976, pattern out after exactly the length on 8 of 8, no chain mixes clk_core and clk_fabric
   check-scan-enable: PASS worst slew 0.775 ns slow, 0.267 ns fast, largest fanout 8, 1464 repeaters, 0 pins over a limit
   check-stim: PASS 129 of 129 output bits equal their input exactly 3 clk_core cycles earlier, 129 of 129 output pins at the x of their input pin, through core and fabric resets
   check-loop: PASS loop_slack_ns 3.217 over 243 moment registers, slow corner
   check-clock-trees: PASS mean insertion difference 86 ps at slow, 13 ps at fast (limit 150 ps at slow)
   check-util: PASS utilization 54.12% (724624 um2 in 35959 cells and 1086976 um2 in 8 macros on a 2253.12 x 1485.54 um core), die 2293.84 x 1529.23 um, aspect 1.5000
   checks: PASS check-scan check-scan-enable check-stim check-loop check-clock-trees check-util
   check-handoff: PASS 12 items on build/handoff
   xprop_check: PASS
   make signoff: every part ran; the sign-off verdict is the last line of its run above

Power
-----

Workload power at the typical corner (sign-off power check), by group and by
cell type.

.. list-table::
   :header-rows: 1

   * - group
     - release 1.0 (mW)
     - release 1.1 (mW)
   * - clock
     - 24.97
     - 11.77
   * - sequential
     - 14.59
     - 14.51
   * - combinational
     - 8.81
     - 8.68
   * - macro
     - 6.49
     - 6.49
   * - total
     - 54.86
     - 41.44

.. list-table::
   :header-rows: 1

   * - cell
     - release 1.0
     - release 1.1
   * - sg13g2_buf_16
     - 2,696 cells, 19.50 mW
     - 56 cells, 0.88 mW
   * - sg13g2_buf_8
     - 566 cells, 4.84 mW
     - 284 cells, 2.30 mW
   * - sg13g2_buf_4
     - 376 cells, 0.79 mW
     - 571 cells, 2.22 mW
   * - sg13g2_buf_2
     - 1,096 cells, 0.71 mW
     - 3,124 cells, 5.89 mW
   * - sg13g2_slgcp_1 (clock gates)
     - 349 cells, 0.61 mW
     - 778 cells, 1.93 mW
   * - sg13g2_sdfrbpq_1 (flops)
     - 7,122 cells, 14.31 mW
     - 7,128 cells, 14.14 mW
   * - sg13g2_dlygate4sd3_1 (hold)
     - 918 cells, 0.16 mW
     - 537 cells, 0.07 mW
   * - SRAMs
     - 8 macros, 6.49 mW
     - 8 macros, 6.49 mW

The buf_2, buf_4 and some buf_8 counts include data-path buffers. In the clock
network alone (traced from the clock pins of the final databases):

.. list-table::
   :header-rows: 1

   * - clock cells
     - release 1.0
     - release 1.1
   * - buf_16
     - 2,695
     - 29
   * - buf_8 (46 of them in the SRAM lanes)
     - 451
     - 116
   * - buf_4
     - 0
     - 141
   * - buf_2
     - 0
     - 2,043
   * - dummy load inverters
     - 214
     - 119
   * - clock gates, with their copies
     - 349
     - 778

Trees
-----

Sign-off's clock figures at the slow corner: core tree register skew
0.730 ns against 0.487 ns in release 1.0 and a target of 0.30 ns, the
largest port-register offset 0.352 ns (limit 0.5), clock slew at the typical
corner 130.8 ps (limit 150). Mean insertion delay over the register and macro
clock pins (check-clock-trees):

.. list-table::
   :header-rows: 1

   * - tree
     - release 1.0 slow
     - release 1.0 fast
     - release 1.1 slow
     - release 1.1 fast
   * - clk_core
     - 2.38 ns
     - 1.04 ns
     - 2.63 ns
     - 1.04 ns
   * - clk_fabric
     - 2.48 ns
     - 1.07 ns
     - 2.54 ns
     - 1.05 ns

The skew target is missed. The flow's own report of the core tree at the slow
corner read 0.530 ns at the tree stage, 0.583 ns at global route, 0.762 ns once
routed and 0.767 ns in the final database. The latest registers sit behind pads
that the tree stage stacked in front of ungated leaf buffers, up to five of
them (u_ring_writer.filling_q: launch clock 2.579 ns), and behind clock nets
that detour around the macros into the SRAM strips.

Worst paths
-----------

Worst setup path of each path group at the slow corner in func mode
(``make worst-paths``). The limit is now the ring's write data into bank 5,
whose launch flop is one of the late ones above.

.. code-block:: text

   block worst setup slack 0.179 ns, worst hold slack 0.178 ns
   group           slack  endpoint
   moment_loop     0.297  u_moment_loop.u_sequencer.entry_q[0]_reg/D
   fit_sum         3.631  u_fit.total_sum_q[48]_reg/D
   sram_read       1.298  u_ring.u_bank_4.read_data[52]_reg/D
   ring_sample     0.803  u_ring.sample_q[0][3]_reg/D
   sram_inputs     4.901  u_ring.u_bank_1.u_macro/A_WEN
   ring_write      0.179  u_ring.u_bank_5.write_data_q[2]_reg/D
   clock_gates     0.762  u_ring.u_bank_4.u_data_gate.u_cell/GATE
   control         0.297  u_moment_loop.u_sequencer.entry_q[0]_reg/D
   rd_in           0.382  u_ring_writer.port_tick_q[15]_reg/D
   rd_out          2.789  rd_ready
   out_in          1.359  u_out_fmt.u_out_gate.u_cell/GATE
   out_out         3.884  out_valid
   stim_in         1.674  u_stim_pipe.u_stage1_gate.u_cell/GATE
   stim_out        3.030  stim_out_data[127]
   s_axi_in        7.495  u_axil_regs.read_ready_q_reg/D
   s_axi_out       8.702  s_axi_awready
   sram_clock      1.298  u_ring.u_bank_4.read_data[52]_reg/D

   ring_write
     startpoint     u_ring_writer.filling_q_reg/Q
     endpoint       u_ring.u_bank_5.write_data_q[2]_reg/D
     slack          0.179 ns, required 9.898, arrival 9.719
     launch clock   clk_core at u_ring_writer.filling_q_reg/CLK, 2.579 ns after its edge at 0.000
     capture clock  clk_core at u_ring.u_bank_5.write_data_q[2]_reg/CLK, 2.332 ns after its edge at 8.138
     largest stages  0.807 place23695/X (sg13g2_buf_2)
                     0.736 place21317/X (sg13g2_buf_2)
                     0.590 place23694/X (sg13g2_buf_1)

   control
     startpoint     u_moment_loop.u_sequencer.distance_q[0]_reg/Q
     endpoint       u_moment_loop.u_sequencer.entry_q[0]_reg/D
     slack          0.297 ns, required 9.912, arrival 9.615
     launch clock   clk_core at u_moment_loop.u_sequencer.distance_q[0]_reg/CLK, 2.995 ns after its edge at 0.000
     capture clock  clk_core at u_moment_loop.u_sequencer.entry_q[0]_reg/CLK, 2.329 ns after its edge at 8.138
     largest stages  0.620 fanout27350/X (sg13g2_buf_2)
                     0.595 fanout27349/X (sg13g2_buf_1)
                     0.577 fanout28567/X (sg13g2_buf_2)

Scan enable network
-------------------

``check-scan-enable`` (finding R6), with ``scan_en`` free:

.. code-block:: text

   slow: 1465 nets, 1464 repeaters in 43 levels, largest fanout 8, 9469 pins, worst slew 0.775 ns at u_out_fmt.g_entry[1].u_entry_gate.u_cell_copy8/SCE
   fast: 1465 nets, 1464 repeaters in 43 levels, largest fanout 8, 9469 pins, worst slew 0.267 ns at u_out_fmt.g_entry[1].u_entry_gate.u_cell_copy8/SCE
   check-scan-enable: PASS worst slew 0.775 ns slow, 0.267 ns fast, largest fanout 8, 1464 repeaters, 0 pins over a limit

On release 1.0's database the same check fails: one buffer, fanout26744/X, at
0.33 pF against its limit of 0.30 pF, and a worst slew of 2.100 ns at the slow
corner (1,368 buffers in 19 levels). The limits pass in release 1.1, but the
network is deeper, because repair rather than a plan built it.

``make check-cases`` on the release database: 15 of 15 bad inputs failed their
check, the two new scan enable cases among them. ``make check-handoff-cases``:
45 of 45 spoiled copies of the views failed as intended.

Not run: density DRC, and the kit's extra DRC rules, which the release run
leaves out above 10,000 cells.
