release-1.3: revision 2 in metal alone on a rebuilt release 1.2
================================================================

One ``make signoff`` at commit 0dc02e9, from a clean checkout into an empty
build folder, at eight threads for the flow and the ECO stage and six parallel
checks for each sign-off run (``NUM_THREADS=8 SIGNOFF_JOBS=6``), started at
22:28 and was the only start. It rebuilt release 1.2's database first. Its
final DEF and netlist are byte for byte those of release-1.2 (same checksums),
as the scripts that build it are unchanged since 913f691. Once the base's
final database and hand-off views existed, the base's sign-off and own checks
ran side by side with revision 2's synthesis, ECO stage, views, sign-off and
own checks. Commits after 0dc02e9 change only documents and runs/.

Revision 2's ECO stage on the base, eco/rev2_changes.txt of 0dc02e9:

.. code-block:: text

   eco: 46 nets rerouted, 0 spare diodes, no instance changed
   nets_added 22
   spare_pins_connected 57
   load_pins_moved 5
   spare_diodes 0
   nets_rerouted 46
   spare_flops_stitched 3
   instances_changed 0
   router_violations 0
   antenna_violations 0

No rerouted net broke the antenna rule, so no spare diode was taken. The ECO
database is byte for byte that of the development run rev2-dev (same DEF
checksum), from which runs/signoff.csv's arf_rev2 row was recorded.

The change list in full:

.. code-block:: text

   # revision 2: STATUS.SATURATED and the ID, on release 1.2's final database
   #   net NAME           creates a net
   #   connect PIN NET    frees a spare's input from its tie and joins it to NET, or joins a
   #                      spare's open output to a new NET
   #   move PIN NET       moves a load pin of the design onto a new NET
   #
   # Core side in cluster c34 (clk_core, beside the output register of u_out_fmt), fabric side in
   # cluster c13 (clk_fabric, beside the read data register of u_axil_regs). The spare registers
   # already sit on their domain's reset network and the scan enable tree.

   # clock gates run every cycle
   net spare_c34_high
   connect spare_c34_tiehi_0/L_HI spare_c34_high
   connect spare_c34_gate_0/GATE spare_c34_high
   net spare_c13_high
   connect spare_c13_tiehi_0/L_HI spare_c13_high
   connect spare_c13_gate_0/GATE spare_c13_high

   # clear request: status_clear & write_data_q[11], where _26757_ is the inverted status_clear
   net write_data_11_n
   net clear_saturated_d
   net clear_saturated
   connect spare_c13_xnor2_0/A u_axil_regs.write_data_q\[11\]
   connect spare_c13_xnor2_0/Y write_data_11_n
   connect spare_c13_nor2_0/A write_data_11_n
   connect spare_c13_nor2_0/B _26757_
   connect spare_c13_nor2_0/Y clear_saturated_d
   connect spare_c13_flop_0/D clear_saturated_d
   connect spare_c13_flop_0/Q clear_saturated

   # edge register on the clear request
   net clear_saturated_seen
   connect spare_c34_flop_0/D clear_saturated
   connect spare_c34_flop_0/Q clear_saturated_seen

   # sticky flag: set by a handed-over beat with bit 63 set, else kept unless a new clear request
   # net24487 is out_valid_q, net24166 the buffered out_ready and net24482 out_data_q[63]
   net clear_saturated_n
   net saturated_keep_n
   net saturated_set_n
   net saturated_d
   net status_saturated
   connect spare_c34_inv_0/A clear_saturated
   connect spare_c34_inv_0/Y clear_saturated_n
   connect spare_c34_o21ai_0/A1 clear_saturated_n
   connect spare_c34_o21ai_0/A2 clear_saturated_seen
   connect spare_c34_o21ai_0/B1 status_saturated
   connect spare_c34_o21ai_0/Y saturated_keep_n
   connect spare_c34_nand3_0/A net24487
   connect spare_c34_nand3_0/B net24166
   connect spare_c34_nand3_0/C net24482
   connect spare_c34_nand3_0/Y saturated_set_n
   connect spare_c34_nand2_0/A saturated_set_n
   connect spare_c34_nand2_0/B saturated_keep_n
   connect spare_c34_nand2_0/Y saturated_d
   connect spare_c34_flop_1/D saturated_d
   connect spare_c34_flop_1/Q status_saturated

   # delay for hold: the spare registers are clocked ahead of the read data and scan registers
   # that take their outputs
   net status_saturated_buffered
   net status_saturated_delayed
   connect spare_c34_buf_0/A status_saturated
   connect spare_c34_buf_0/X status_saturated_buffered
   connect spare_c34_buf_1/A status_saturated_buffered
   connect spare_c34_buf_1/X status_saturated_delayed

   # STATUS bit 11 of the read word; bit 11 is 0 at every other STATUS read, and _04297_ decodes
   # read address 0x008
   net status_saturated_inverted
   net status_saturated_read
   net read_word_11
   connect spare_c13_a21oi_0/B1 status_saturated_delayed
   connect spare_c13_a21oi_0/Y status_saturated_inverted
   connect spare_c13_a21oi_1/B1 status_saturated_inverted
   connect spare_c13_a21oi_1/Y status_saturated_read
   connect spare_c13_mux2_0/A0 u_axil_regs.read_word\[11\]
   connect spare_c13_mux2_0/A1 status_saturated_read
   connect spare_c13_mux2_0/S _04297_
   connect spare_c13_mux2_0/X read_word_11
   move u_axil_regs.read_data_q\[11\]_reg/D read_word_11

   # ID 0x41524632: bit 0 cleared and bit 1 set at read address 0x000, which _03724_ decodes
   # and _03726_ decodes inverted
   net read_word_0_n
   net read_word_0
   net read_word_1_n
   net read_word_1
   connect spare_c13_inv_0/A u_axil_regs.read_word\[0\]
   connect spare_c13_inv_0/Y read_word_0_n
   connect spare_c13_nor2_1/A read_word_0_n
   connect spare_c13_nor2_1/B _03724_
   connect spare_c13_nor2_1/Y read_word_0
   move u_axil_regs.read_data_q\[0\]_reg/D read_word_0
   connect spare_c13_inv_1/A u_axil_regs.read_word\[1\]
   connect spare_c13_inv_1/Y read_word_1_n
   connect spare_c13_nand2_0/A read_word_1_n
   connect spare_c13_nand2_0/B _03726_
   connect spare_c13_nand2_0/Y read_word_1
   move u_axil_regs.read_data_q\[1\]_reg/D read_word_1

   # scan, chain 5: u_out_fmt.g_entry[7].beat_q[14] -> edge register -> flag -> u_out_fmt.g_entry[6].beat_q[14],
   # the last link through the flag's two buffers
   connect spare_c34_flop_0/SCD u_out_fmt.entry\[398\]
   connect spare_c34_flop_1/SCD clear_saturated_seen
   move u_out_fmt.g_entry\[6\].beat_q\[14\]_reg/SCD status_saturated_delayed

   # scan, chain 7: u_axil_regs.read_data_q[29] -> clear request -> u_axil_regs.read_data_q[30],
   # through two buffers for hold in shift mode
   net clear_saturated_scan_buffered
   net clear_saturated_scan
   connect spare_c13_flop_0/SCD net24515
   connect spare_c13_buf_0/A clear_saturated
   connect spare_c13_buf_0/X clear_saturated_scan_buffered
   connect spare_c13_buf_1/A clear_saturated_scan_buffered
   connect spare_c13_buf_1/X clear_saturated_scan
   move u_axil_regs.read_data_q\[30\]_reg/SCD clear_saturated_scan

Taken spares
------------

The change takes 24 cells of two clusters: c34 (``clk_core``, centre at
2,180 by 830 um, beside the output register of the output formatter) and c13
(``clk_fabric``, centre at 2,255 by 289 um, beside the read data register of
the register file). The distance is from each cell to the design pins on its
new nets (Manhattan, cell centres; "spare cells only" where it joins only other
spares).

.. list-table::
   :header-rows: 1

   * - cell
     - distance to the design pins it joins
   * - spare_c13_a21oi_0
     - 602 um (u_out_fmt.g_entry[6].beat_q[14]_reg)
   * - spare_c13_a21oi_1
     - spare cells only
   * - spare_c13_buf_0
     - spare cells only
   * - spare_c13_buf_1
     - 9 um (u_axil_regs.read_data_q[30]_reg)
   * - spare_c13_flop_0
     - 34 to 47 um (nearest u_axil_regs.read_data_q[29]_reg)
   * - spare_c13_gate_0
     - spare cells only
   * - spare_c13_inv_0
     - 442 um (_37783_)
   * - spare_c13_inv_1
     - 388 um (_37693_)
   * - spare_c13_mux2_0
     - 90 to 307 um (nearest u_axil_regs.read_data_q[11]_reg)
   * - spare_c13_nand2_0
     - 54 to 296 um (nearest _36372_)
   * - spare_c13_nor2_0
     - 242 to 442 um (nearest _63315_)
   * - spare_c13_nor2_1
     - 116 to 306 um (nearest u_axil_regs.read_data_q[0]_reg)
   * - spare_c13_tiehi_0
     - spare cells only
   * - spare_c13_xnor2_0
     - 277 to 332 um (nearest place23359)
   * - spare_c34_buf_0
     - spare cells only
   * - spare_c34_buf_1
     - 24 um (u_out_fmt.g_entry[6].beat_q[14]_reg)
   * - spare_c34_flop_0
     - 36 to 37 um (nearest u_out_fmt.g_entry[7].beat_q[14]_reg)
   * - spare_c34_flop_1
     - spare cells only
   * - spare_c34_gate_0
     - spare cells only
   * - spare_c34_inv_0
     - spare cells only
   * - spare_c34_nand2_0
     - spare cells only
   * - spare_c34_nand3_0
     - 42 to 276 um (nearest u_out_fmt.out_valid_q_reg)
   * - spare_c34_o21ai_0
     - spare cells only
   * - spare_c34_tiehi_0
     - spare cells only

New links
---------

Every timed path into and out of the three taken registers, worst slack per
pair of ends, from the ECO stage's database with its extracted parasitics and
propagated clocks (``17_links`` reports of eco/arrivals.tcl), with 0.25 ns of
setup and 0.05 ns of hold uncertainty and 5% OCV. The links of the ID bits and
of the read word's bit 11 are in the ECO stage's timing of each rerouted net
(timing_after.txt), whose worst is +0.186 ns of hold at the fast corner
(``read_word_11``). At the fast corner the worst setup slack of the whole design
is +2.605 ns in func and +5.687 ns in shift, so every link meets setup there too.

.. list-table:: Slacks in ns, func mode unless marked
   :header-rows: 1

   * - from
     - to
     - setup, slow
     - hold, slow
     - hold, fast
     - shift setup, slow
     - shift hold, fast
   * - u_axil_regs.write_address_q, write_commit_q, write_strobe_q[1]
     - spare_c13_flop_0/D
     - +11.582
     - +1.656
     - +0.577
     - +35.306
     - +0.577
   * - u_axil_regs.write_data_q[11]_reg
     - spare_c13_flop_0/D
     - +14.245
     - +1.150
     - +0.414
     - +37.969
     - +0.414
   * - u_axil_regs.read_data_q[29]_reg
     - spare_c13_flop_0/SCD
     - +14.998
     - +0.763
     - +0.271
     - +38.722
     - +0.271
   * - spare_c13_flop_0
     - spare_c34_flop_0/D
     - +6.276
     - +0.861
     - +0.323
     - +38.138
     - +0.323
   * - u_out_fmt.g_entry[7].beat_q[14]_reg
     - spare_c34_flop_0/SCD
     - +6.817
     - +0.807
     - +0.280
     - +38.679
     - +0.280
   * - out_ready
     - spare_c34_flop_1/D
     - +3.018
     - +0.809
     - +0.265
     - +34.880
     - +0.265
   * - spare_c13_flop_0
     - spare_c34_flop_1/D
     - +5.838
     - +1.142
     - +0.441
     - +37.700
     - +0.441
   * - spare_c34_flop_0
     - spare_c34_flop_1/D
     - +6.761
     - +0.794
     - +0.280
     - +38.623
     - +0.280
   * - spare_c34_flop_1
     - spare_c34_flop_1/D
     - +6.888
     - +0.744
     - +0.266
     - +38.750
     - +0.266
   * - u_out_fmt.out_data_q[63]_reg
     - spare_c34_flop_1/D
     - +6.276
     - +1.218
     - +0.435
     - +38.138
     - +0.435
   * - u_out_fmt.out_valid_q_reg
     - spare_c34_flop_1/D
     - +6.420
     - +1.086
     - +0.389
     - +38.282
     - +0.389
   * - spare_c34_flop_0
     - spare_c34_flop_1/SCD
     - +7.162
     - +0.530
     - +0.184
     - +39.023
     - +0.184
   * - spare_c34_flop_1
     - u_axil_regs.read_data_q[11]_reg/D
     - +6.402
     - +0.687
     - +0.186
     - +38.264
     - +0.186
   * - spare_c13_flop_0
     - u_axil_regs.read_data_q[30]_reg/SCD
     - +14.708
     - +0.926
     - +0.308
     - +38.432
     - +0.308
   * - spare_c34_flop_1
     - u_out_fmt.g_entry[6].beat_q[14]_reg/SCD
     - +6.964
     - +0.610
     - +0.211
     - +38.826
     - +0.211

The request register (c13) is clocked 0.932/1.030 ns early/late at the fast
corner and the edge register (c34) 0.840/0.929 ns, so the request reaches the
edge register +0.323 ns after the hold edge at the fast corner, and the edge
register never catches it at the edge that launches it (finding E2).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS arf: 30 passed; not applicable: lock, rebuilt, levels, faults
   OPEN  goals        5 of 6 items passed, 0 s
           fail cells_added: 2 (at most 0) [open: tool: counts the tie-high cells ...]
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN arf_rev2 (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults

``signoff run --release`` from the project's checkout, with the lock
compared, on the same databases:

.. code-block:: text

   SIGNOFF PASS arf: 31 passed; not applicable: rebuilt, levels, faults
   FAIL  goals        5 of 6 items passed, 0 s
           fail cells_added: 2 (at most 0) [open: tool: ...]
   SIGNOFF FAIL arf_rev2 (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

Both whole runs passed record (finding R13). lock is not applicable in the
release's own checkout, which has no lock folder beside it, and is compared in
the ``--release`` runs below. The one open item of arf_rev2 is the command's
count of the two tie-high cells as added (run rev2-dev), whose pending row
starts with ``tool:``.

.. list-table:: Frozen figures of arf_rev2 against the base's final database
   :header-rows: 1

   * - figure
     - value
   * - base_layers, pins, pin_order, outline
     - 0 changes each
   * - cells_added
     - 2 (the two tie-high cells, see above; the ECO stage's own comparison finds 0)
   * - cells_removed, cells_resized, cells_moved
     - 0, 0, 0
   * - nets_rerouted
     - 52 (the stage rerouted 46; the router touched 6 neighbours)

equiv proved 7,193 registers and 236 outputs of the final netlist against a
fresh synthesis of the patched RTL, and rtl proved 7,211 register next states
and 236 outputs against the patched RTL. gatesim passed 24 of 24 runs on both
netlists. Coverage is 99.71% of lines and 98.43% of branches, and mutants 28 of
30 and 18 of 20, with the same four survivors as release 1.2. No drawn mutant
fell in the new logic. Before the release, twelve hand-made faults of the new
logic (flag never set, level clear, clear winning over a beat, clear one core
cycle late, one fabric cycle early, at the same edge, lost request, no reset,
reset by the fabric reset, each ID bit, bit 11 read low) were each caught by a
run of the patched bench; they are not part of the project.

Own checks
----------

.. code-block:: text

   checks: PASS check-scan check-scan-enable check-stim check-loop check-clock-trees check-util check-spares
   check-scan: PASS 8 chains, 7193 flops, lengths 669 to 978, pattern out after exactly the length on 8 of 8,
   3 spare flops taken by rev2_changes.txt, no chain mixes clk_core and clk_fabric
   check-scan-enable: PASS ... 1372 repeaters, ... scan_en 11 levels and test_mode 3 against at most 12,
   scan_en settles in 3.526 ns slow
   check-stim: PASS 129 of 129 output bits equal their input exactly 3 clk_core cycles earlier, 129 of 129
   output pins at the x of their input pin, through core and fabric resets
   check-loop: PASS loop_slack_ns 2.843 over 243 moment registers, slow corner
   check-clock-trees: slow taken spare registers timed: spare_c34_flop_1/CLK 2.368 spare_c34_flop_0/CLK 2.368
   spare_c13_flop_0/CLK 2.486 ns
   check-clock-trees: PASS mean insertion difference 56 ps at slow, 35 ps at fast (limit 150 ps at slow)
   check-util: PASS utilization 54.12% (724624 um2 in 35959 cells and 1086976 um2 in 8 macros on a
   2253.12 x 1485.54 um core), die 2293.84 x 1529.23 um, aspect 1.5000
   check-spares: taken by rev2_changes.txt: a21oi 2, buf 4, flop 3, gate 2, inv 3, mux2 1, nand2 2, nand3 1,
   nor2 2, o21ai 1, tiehi 2, xnor2 1
   check-spares: worst distance to a free spare flop 191.1 um at (1148.4, 387.4), 0 of 1215462 sites beyond
   200 um (not judged)
   check-spares: PASS 79 of 79 clusters, 2370 cells, 30674.2 um2, 3.27% of 937459 um2 of standard cells,
   worst cover distance 186.0 um (radius 200 um), 24 taken by rev2_changes.txt
   check-handoff: PASS 12 items on build/rev2/handoff
   check-handoff-sdc: worst difference 0.47 ps (func slow), 0.24 ps (func fast), 0.48 ps (shift slow),
   0.24 ps (shift fast)
   xprop_check: PASS
   rev2-checks: PASS

check-util and the stages of check-scan-enable read the base's stage
databases, and every other check reads revision 2's final database. After the
run, ``make check-cases`` on the base passed 25 of 25 bad inputs (the three
new ones on change lists among them), and ``make eco-cases`` on the release-1.2
database passed 22 of 22 (the two new stitch lists among them). The
hand-off views of release 1.3 are those of build/rev2/handoff.

The base's own checks passed as in release-1.2: ``checks: PASS`` for all
seven, check-handoff 12 items and its SDC comparison within 0.47 ps, and
xprop.

Release 1.2 against revision 2
------------------------------

Both columns are from this run: the base is release 1.2 rebuilt, and its
figures equal release-1.2's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (base)
     - revision 2
   * - setup slack, slow corner, func
     - +0.220 ns
     - +0.225 ns
   * - hold slack, slow and fast corners
     - +0.205 ns, +0.050 ns
     - +0.205 ns, +0.050 ns
   * - shift setup slack, slow corner
     - +1.396 ns
     - +1.349 ns
   * - moment loop slack, on its own
     - +2.843 ns
     - +2.843 ns
   * - workload power
     - 42.71 mW
     - 42.74 mW
   * - clock power
     - 12.92 mW
     - 12.93 mW
   * - registers
     - 7,190
     - 7,193
   * - cells, placed
     - 57,630
     - 57,630
   * - cell area
     - 937,459 um2
     - 937,459 um2
   * - signal wire
     - 3.4652 m
     - 3.4691 m
   * - core register skew (sign-off clocks)
     - 0.587 ns
     - 0.766 ns
   * - port register skew, ``clk_core``, slow
     - 0.343 ns
     - 0.423 ns
   * - IR drop
     - 0.15% (1.8 mV)
     - 0.15% (1.8 mV)

The skew figures rise because the taken registers now count. They are clocked
through their cluster's gate, outside the tree's balance, 0.18 ns (c34) ahead
of the core tree's mean at the slow corner; ``spare_c34_flop_1`` takes
``out_ready`` and is the earliest port register (2.255 ns against a mean of
2.679 ns). The port skew stays within its 0.5 ns limit. The shift setup slack
falls by 0.047 ns on reset recovery paths of the ring writer and blanking
sequencer, none of which the change touches; the extraction after the reroute
is the only difference, and the cause was not traced further.

Power by group at the typical corner with the workload's activity, from the
sign-off power check (mW):

.. list-table::
   :header-rows: 1

   * - group
     - release 1.2 (base)
     - revision 2
   * - clock
     - 12.919
     - 12.930
   * - sequential
     - 14.516
     - 14.531
   * - combinational
     - 8.791
     - 8.789
   * - macro
     - 6.485
     - 6.485
   * - total
     - 42.711
     - 42.735

Clock power split (finding R14), by scripts/clock_power_split.py on the
sign-off power report of each run, with release 1.1's sign-off run for the
comparison:

.. code-block:: text

   release 1.2 (base): clock_power_mw 12.9193 in report.json
     2 spare gates, enable tied low (79)                     0.1387 mW   1.07%
     3 spare CLK load on 68 leaf nets (estimate)             0.0670 mW   0.52%
     4 rest of the tree                                     12.8523 mW  99.48%
   difference, release 1.2 less release 1.1:
     1 clock network                                        +1.1455 mW
     2 spare gates, tied low                                +0.1387 mW
     3 spare CLK load                                       +0.0670 mW
     4 rest of the tree                                     +1.0785 mW
   difference, revision 2 less release 1.2:
     1 clock network                                        +0.0109 mW
     2 spare gates, running                                 +0.0084 mW
     4 rest of the tree                                     +0.0025 mW

The spare gates' own 0.139 mW is not in the clock group, whose members drive a
clock: a gate with its enable tied low drives none, so its power, nearly all
the clock pin's internal power, falls in the combinational group. Inside the
clock group, the gates' clock pins load 68 leaf nets by 0.067 mW (a
proportional estimate from pin and net capacitance). The other 1.08 mW of the
rise from release 1.1 is the core tree built again over the spare sinks: a
level of 64 buf_16 leaf drivers (2.08 mW) that release 1.1 lacks, against less
buffering in the pad and upper levels (1.16 mW less). In revision 2 the two
running gates add 0.008 mW.

Worst paths
-----------

Worst setup path of each path group, slow corner, func mode, extracted
(``make rev2``, 18_worst_paths):

.. list-table::
   :header-rows: 1

   * - group
     - base
     - revision 2
     - endpoint in revision 2
   * - rd_in
     - +0.220
     - +0.225
     - u_ring_writer.port_tick_q[4]_reg/D
   * - moment_loop
     - +0.319
     - +0.319
     - u_moment_loop.moment_2_q[25]_reg/D
   * - fit_stages
     - +0.331
     - +0.331
     - u_fit.g_four.g_column[2].digit_q[7]_reg/D
   * - ring_write
     - +0.356
     - +0.356
     - u_ring.u_bank_5.write_data_q[2]_reg/D
   * - control
     - +0.559
     - +0.557
     - u_ring_writer.framing_count_q[13]_reg/D
   * - out_in
     - +0.985
     - +0.719
     - u_out_fmt.read_pointer_q[1]_reg/D
   * - clock_gates
     - +0.914
     - +0.728
     - u_out_fmt.u_out_gate.u_cell/GATE
   * - ring_sample
     - +0.960
     - +0.960
     - u_ring.sample_q[1][3]_reg/D
   * - sram_read, sram_clock
     - +1.555
     - +1.555
     - u_ring.u_bank_4.read_data[53]_reg/D
   * - stim_in
     - +1.740
     - +1.740
     - u_stim_pipe.u_stage1_gate.u_cell_copy3/GATE
   * - rd_out
     - +2.617
     - +2.617
     - rd_ready
   * - stim_out
     - +2.949
     - +2.949
     - stim_out_data[127]
   * - fit_sum
     - +3.180
     - +3.180
     - u_fit.total_sum_q[48]_reg/D
   * - out_out
     - +3.998
     - +3.812
     - out_data[63]
   * - sram_inputs
     - +4.988
     - +4.988
     - u_ring.u_bank_0.u_macro/A_WEN
   * - s_axi_in
     - +7.340
     - +7.340
     - u_axil_regs.read_ready_q_reg/D
   * - s_axi_out
     - +8.734
     - +8.734
     - s_axi_awready

The groups that lose slack are those of the output handshake: the flag's nand3
in c34 loads the buffered ``out_ready`` (275 um away) and ``out_data[63]``,
which slows the paths through them by 0.19 to 0.27 ns. rd_in, the design's
worst, limits the clock as before.

Layout
------

.. image:: release-1.3.png
   :width: 600

Revision 2's GDS with the spare clusters in red and the 24 taken cells in blue
(c34 on the right at mid height, c13 at the lower right).

Not done or not met
-------------------

- ``signoff run --release`` on arf_rev2 fails on goals alone, with 30 checks
  passed, while the command's cells_added count stays open (see above).
- No drawn mutant fell in the new logic, so its mutant figure rests on the
  hand-made faults of the bench's development, which are not repeated by any
  project script.
- The shift setup slack's 0.047 ns loss was not traced to its cause.
