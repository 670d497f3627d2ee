eco-rehearsal-s1: the metal-only ECO rehearsed on release-1.2-s1
================================================================

``make eco-rehearsal ECO_BASE=<release-1.2-s1 results>`` ran at four threads,
with the ECO stage of commit 2b165f2, on the final database of release-1.2-s1
(commit c34c13b). eco/rehearsal.tcl chose one net in each
quarter of the die with at least 2.5 ns of setup and 0.3 ns of hold slack at
both corners, and a register of the fabric clock next to cluster c11 for the
clone. The stage took 8 minutes, 3 of them in detailed routing.

.. code-block:: text

   rehearsal: clone of u_axil_regs.g_weight\[53\].g_lane\[1\].lane_q\[7\]_reg in cluster c11
   rehearsal: inverter pair in the northwest quarter on _10562_
   rehearsal: inverter pair in the southwest quarter on _21217_
   rehearsal: inverter pair in the southeast quarter on net20021
   rehearsal: inverter pair in the northeast quarter on _03324_
   eco: 24 nets rerouted, 0 spare diodes, no instance changed

The clone took the original's data, its clock gate's enable (the spare gate's
enable pin joined that net, and the gate's test enable joined a leaf of the
``scan_en`` tree with one load to spare), and its reset net, and one of the
original's two loads. No antenna violation needed a spare diode.

``signoff run signoff/arf_eco.toml`` whole, with ``[frozen]`` keeping the base
layers, pins, pin order and outline of the base database:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 205 s
   PASS  equiv        6 of 6 items passed, 791 s
   PASS  rtl          6 of 6 items passed, 1559 s
   PASS  drc          3 of 3 items passed, 1949 s
   PASS  goals        6 of 6 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL arf_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Frozen figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
nets_rerouted 27 (the stage rerouted 24; the router also rerouted three
neighbours). Record failed because runs/signoff.csv had no row for arf_eco yet;
the row was then recorded from this run with ``--record``.

.. list-table:: Timing, functional mode, extracted parasitics
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup slack, slow corner
     - +0.112 ns
     - +0.113 ns
   * - hold slack, slow and fast corners
     - +0.205 ns, +0.050 ns
     - +0.205 ns, +0.050 ns
   * - moment loop slack
     - +2.843 ns
     - +2.843 ns

The change list that the rehearsal used:

.. code-block:: text

   # metal-only change list on the spare cells of the base database, one command a line:
   #   net NAME           creates a net
   #   connect PIN NET    frees a spare's input from its tie and joins it to NET, or joins a
   #                      spare's open output to a new NET
   #   move PIN NET       moves a load pin of the design onto a new NET
   # a pin is INSTANCE/PIN as the database names it, and every new net needs one spare driver
   # and a load
   #
   # rehearsal from /var/cache/arf-build/rel12-build/flow/arf/results/final.odb, logically neutral

   # clone of u_axil_regs.g_weight\[53\].g_lane\[1\].lane_q\[7\]_reg (clk_fabric, behind u_axil_regs.g_weight\[53\].g_lane\[1\].u_gate.u_cell_copy1) from cluster c11 (11 um)
   # takes 1 of its 2 loads, data pin slack 3.94 ns setup and 0.88 ns hold, moved loads 5.22 ns setup
   net eco_clone_q
   connect spare_c11_flop_0/D net20802
   connect spare_c11_flop_0/Q eco_clone_q
   connect spare_c11_flop_0/RESET_B net977
   connect spare_c11_gate_0/GATE u_axil_regs.g_weight\[53\].g_lane\[1\].u_gate.enable
   connect spare_c11_gate_0/SCE scan_en_tree_611_out
   move _62913_/A1 eco_clone_q

   # inverter pair in the northwest quarter from cluster c71 (0 um)
   # ahead of 2 of the 2 loads of _10562_, slack 5.08 ns setup and 0.52 ns hold
   net eco_pair_northwest_middle
   net eco_pair_northwest_out
   connect spare_c71_inv_0/A _10562_
   connect spare_c71_inv_0/Y eco_pair_northwest_middle
   connect spare_c71_inv_1/A eco_pair_northwest_middle
   connect spare_c71_inv_1/Y eco_pair_northwest_out
   move _44242_/A2 eco_pair_northwest_out
   move _44272_/A eco_pair_northwest_out

   # inverter pair in the southwest quarter from cluster c65 (0 um)
   # ahead of 1 of the 1 loads of _21217_, slack 3.00 ns setup and 0.69 ns hold
   net eco_pair_southwest_middle
   net eco_pair_southwest_out
   connect spare_c65_inv_0/A _21217_
   connect spare_c65_inv_0/Y eco_pair_southwest_middle
   connect spare_c65_inv_1/A eco_pair_southwest_middle
   connect spare_c65_inv_1/Y eco_pair_southwest_out
   move _55462_/B eco_pair_southwest_out

   # inverter pair in the southeast quarter from cluster c63 (3 um)
   # ahead of 2 of the 2 loads of net20021, slack 3.64 ns setup and 0.76 ns hold
   net eco_pair_southeast_middle
   net eco_pair_southeast_out
   connect spare_c63_inv_0/A net20021
   connect spare_c63_inv_0/Y eco_pair_southeast_middle
   connect spare_c63_inv_1/A eco_pair_southeast_middle
   connect spare_c63_inv_1/Y eco_pair_southeast_out
   move _61119_/A2 eco_pair_southeast_out
   move _61123_/A2 eco_pair_southeast_out

   # inverter pair in the northeast quarter from cluster c70 (4 um)
   # ahead of 1 of the 3 loads of _03324_, slack 2.74 ns setup and 0.37 ns hold
   net eco_pair_northeast_middle
   net eco_pair_northeast_out
   connect spare_c70_inv_0/A _03324_
   connect spare_c70_inv_0/Y eco_pair_northeast_middle
   connect spare_c70_inv_1/A eco_pair_northeast_middle
   connect spare_c70_inv_1/Y eco_pair_northeast_out
   move _35904_/C1 eco_pair_northeast_out
