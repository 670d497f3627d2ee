eco-rehearsal-rev3: the metal-only ECO rehearsed on revision 3 (rev3-scan)
=============================================================================

``make eco-rehearsal`` ran at four threads on the final database of run
rev3-scan (commit cc938b0, build folder of that run), with the ECO stage of
commit a00761f. eco/rehearsal.tcl chose the spares itself. It cloned a
register once from a cluster on a unit gate's branch and once from a cluster
on the free ``clk_core`` branch, and it placed an inverter pair in each quarter
of the die. The stage took about 20 minutes with its extraction, timing before
and after, and GDS.

.. code-block:: text

   rehearsal: 11936 nets in the clock, reset and test networks
   rehearsal: clone of u_axil_regs.g_weight\[18\].g_lane\[0\].lane_q\[0\]_reg in cluster c65 on branch u_fabric_gate.u_cell
   rehearsal: clone of u_blank_seq.g_slot\[6\].mask_q\[15\]_reg in cluster c73 on branch clk_core
   rehearsal: inverter pair in the southwest quarter on _24477_
   rehearsal: inverter pair in the southeast quarter on _03485_
   rehearsal: inverter pair in the northeast quarter on net20644
   rehearsal: inverter pair in the northwest quarter on _12789_
   rehearsal: 45 commands in build/eco-rehearsal/results/changes.txt
   eco: 32 nets rerouted, 0 spare diodes, no instance changed
   nets_added 10, spare_pins_connected 26, load_pins_moved 9, spare_flops_stitched 0
   router_violations 0, antenna_violations 0

Each clone took the original's data, its clock gate's enable and its reset
net, and one of the original's two loads. The spare clock gate's test enable
joined a leaf of the ``scan_en`` tree. The clone flops were not stitched into a
scan chain: the change list connects no spare's scan input (SCD).

.. list-table:: Timing of the rerouted nets' paths, functional mode, extracted parasitics
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup slack, slow corner
     - +0.195 ns
     - +0.195 ns
   * - hold slack, slow and fast corners
     - +0.082 ns, +0.053 ns
     - +0.082 ns, +0.053 ns
   * - moment loop slack
     - +2.638 ns
     - +2.638 ns

Sign-off
--------

``signoff run signoff/arf_eco.toml --record`` whole, with its own --out, at
commit ca9109f. That configuration carried the SRAM power of signoff/arf.toml
but not yet its extra benches. ``[frozen]`` keeps the base layers, pins, pin
order and outline of the rev3-scan database:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 204 s
   PASS  slack        39 of 39 items passed, 252 s
   PASS  frozen       4 of 4 items passed, 487 s
   PASS  equiv        6 of 6 items passed, 946 s
   FAIL  mutants      1 of 2 items passed, 1184 s
   PASS  lvs          11 of 11 items passed, 1398 s
   PASS  drc          3 of 3 items passed, 5322 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL arf_eco (not signed off): 29 passed; failed: mutants; not applicable: rebuilt, levels, faults, record
   figures: setup_slack_ns=0.19485 hold_slack_ns=0.052795 power_mw=54.803 wire_length_um=3.5231e+06

Frozen figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
nets_rerouted 35 (the stage rerouted 32, and the router also rerouted three
neighbours). The mutant check failed at 25 of 30 over all modules, because the
configuration judged revision 3's draw by the locked bench alone. Commit
8ec2d8d gives signoff/arf_eco.toml the extra benches of signoff/arf.toml.
``signoff run signoff/arf_eco.toml --only mutants,coverage`` at that commit,
with its own --out, passed: 27 of 30 over all modules and 17 of 20 in control
logic, with coverage passing. The whole run was not repeated at commit
8ec2d8d. The record's arf_eco rows hold this run's figures.

The change list
---------------

.. code-block:: text

   # metal-only change list on the spare cells of the base database, one command a line:
   #   net NAME           creates a net
   #   connect PIN NET    frees a spare's input from its tie and joins it to NET, or joins a
   #                      spare's open output to a new NET
   #   move PIN NET       moves a load pin of the design onto a new NET
   # a pin is INSTANCE/PIN as the database names it, and every new net needs one spare driver
   # and a load
   #
   # rehearsal from build/flow/arf/results/final.odb, logically neutral

   # clone of u_axil_regs.g_weight\[18\].g_lane\[0\].lane_q\[0\]_reg (clk_fabric, branch u_fabric_gate.u_cell, behind u_axil_regs.g_weight\[18\].g_lane\[0\].u_gate.u_cell) from cluster c65 (9 um)
   # takes 1 of its 2 loads, data pin slack 4.62 ns setup and 0.60 ns hold, moved loads 5.58 ns setup
   net eco_clone_unit_q
   connect spare_c65_flop_0/D net20553
   connect spare_c65_flop_0/Q eco_clone_unit_q
   connect spare_c65_flop_0/RESET_B net260
   connect spare_c65_gate_0/GATE u_axil_regs.g_weight\[18\].g_lane\[0\].u_gate.enable
   connect spare_c65_gate_0/SCE scan_en_tree_262_out
   move _47285_/A eco_clone_unit_q

   # clone of u_blank_seq.g_slot\[6\].mask_q\[15\]_reg (clk_core, branch clk_core, behind u_blank_seq.g_slot\[6\].u_slot_gate.u_cell) from cluster c73 (42 um)
   # takes 1 of its 2 loads, data pin slack 1.74 ns setup and 0.67 ns hold, moved loads 5.66 ns setup
   net eco_clone_free_q
   connect spare_c73_flop_0/D _01242_
   connect spare_c73_flop_0/Q eco_clone_free_q
   connect spare_c73_flop_0/RESET_B net2399
   connect spare_c73_gate_0/GATE u_blank_seq.g_slot\[6\].u_slot_gate.enable
   connect spare_c73_gate_0/SCE scan_en_tree_164_out
   move _64201_/B1 eco_clone_free_q

   # inverter pair in the southwest quarter from cluster c69 (0 um)
   # ahead of 1 of the 1 loads of _24477_, slack 2.63 ns setup and 0.71 ns hold
   net eco_pair_southwest_middle
   net eco_pair_southwest_out
   connect spare_c69_inv_0/A _24477_
   connect spare_c69_inv_0/Y eco_pair_southwest_middle
   connect spare_c69_inv_1/A eco_pair_southwest_middle
   connect spare_c69_inv_1/Y eco_pair_southwest_out
   move _58770_/B1 eco_pair_southwest_out

   # inverter pair in the southeast quarter from cluster c26 (1 um)
   # ahead of 1 of the 1 loads of _03485_, slack 3.35 ns setup and 0.42 ns hold
   net eco_pair_southeast_middle
   net eco_pair_southeast_out
   connect spare_c26_inv_0/A _03485_
   connect spare_c26_inv_0/Y eco_pair_southeast_middle
   connect spare_c26_inv_1/A eco_pair_southeast_middle
   connect spare_c26_inv_1/Y eco_pair_southeast_out
   move _36141_/B1 eco_pair_southeast_out

   # inverter pair in the northeast quarter from cluster c66 (2 um)
   # ahead of 3 of the 3 loads of net20644, slack 4.27 ns setup and 0.84 ns hold
   net eco_pair_northeast_middle
   net eco_pair_northeast_out
   connect spare_c66_inv_0/A net20644
   connect spare_c66_inv_0/Y eco_pair_northeast_middle
   connect spare_c66_inv_1/A eco_pair_northeast_middle
   connect spare_c66_inv_1/Y eco_pair_northeast_out
   move _41771_/B eco_pair_northeast_out
   move _41130_/B eco_pair_northeast_out
   move _40483_/B eco_pair_northeast_out

   # inverter pair in the northwest quarter from cluster c30 (8 um)
   # ahead of 2 of the 2 loads of _12789_, slack 2.65 ns setup and 0.54 ns hold
   net eco_pair_northwest_middle
   net eco_pair_northwest_out
   connect spare_c30_inv_0/A _12789_
   connect spare_c30_inv_0/Y eco_pair_northwest_middle
   connect spare_c30_inv_1/A eco_pair_northwest_middle
   connect spare_c30_inv_1/Y eco_pair_northwest_out
   move _46641_/A eco_pair_northwest_out
   move _46642_/B eco_pair_northwest_out
