rev3-tree: revision 3 through the tree stage, with its power
============================================================

The flow of commit f46488b, synthesis to the tree stage at eight threads in an
empty folder, then ``make power-synth`` and ``make power-tree`` on its
synthesis netlist and tree-stage database (the measurement bench in the burst
cadence for one measured frame and the idle window, each window's power with
the engine at the typical corner, the SRAM clock energy counted by enable
state). The same RTL passed the locked bench (12 runs) and the unit benches
(20 runs, gated_equal among them) before the run.

Tree
----

The unit gates of the moment loop, ring and register file stand below their
pins, each with a buf_16 beside it whose net the tree builder took as a root.
The free core branch got 3 root delay buffers and the ring branch 4 to meet
the loop branch's mean, and the free fabric branch (its two reset
synchronizer flops) 14 to meet the register file's. Every one of the 7,348
registers kept the branch that synthesis gave it.

.. code-block:: text

   branch                 registers   gates  buffers  dummies      min     mean      max
   clk_core                    1855     183      398       38    2.760    2.862    2.938
   clk_fabric                     2       0       22        0    2.922    2.922    2.923
   u_fabric_gate.u_cell        1339     277      313       49    2.689    2.789    2.882
   u_loop_gate.u_cell          3070     323      915       56    2.033    2.848    2.959
   u_ring_gate.u_cell           930      63      170       19    2.552    2.858    2.967

   wns_slow_ns 0.043   hold_slow_ns 0.060   hold_fast_ns 0.016
   clock clk_core slow: 5855 registers, insertion 2.033 min 2.854 mean 2.967 max, skew 0.934 ns
   clock trees slow: fabric mean minus core mean -0.074 ns

The skew comes from one group of three registers of the loop branch
(``u_out_fmt.owed_q[0]`` and two bits of the sequencer's ``loop_group``) at
2.02 ns, which the group balance did not reach in its five passes.

Power
-----

Corrected totals, mW, against release 1.3's final figures (run power-rate):

.. list-table::
   :header-rows: 1

   * - window
     - release 1.3
     - revision 3, synthesis
     - revision 3, tree stage
     - target
   * - idle, two ticks
     - 12.67
     - 0.36
     - 2.69 (clock 2.55)
     - at most 4.0
   * - frame 3, burst cadence
     - 16.70
     - 4.34
     - 7.48 (clock 3.33, SRAMs 1.87)
     - at most 8.5
   * - peak, frame 3's processing phase
     - 63.64
     - 50.40
     - 61.47
     - reported

The clock network in idle at the tree stage, by level (mW):

.. code-block:: text

   clk_core   root buffers and trunk (free branch)   259 cells   1.928
   clk_core   gate copies, all branches              569 cells   0.336
   clk_core   ungated leaf buffers                    16 cells   0.146
   clk_core   SRAM clock chains                       55 cells   0.033
   clk_core   unit gates, trunks, leaves             588 cells   0.004
   clk_fabric ungated leaf buffers and root           23 cells   0.104
   clk_fabric unit gate, trunk, leaves, gate copies  936 cells   0.001

The free branch's trunk is now most of the idle power: it reaches the
blanking sequencer, the status leaf gates in every unit, the writer's and
stimulus pipeline's gate copies and the spare gates of the free clusters,
which lie all over the die. 81 registers and SRAMs are clocked in idle, each
on a line of tests/power/idle_clocks.txt: the synchronizers, the tick timer,
and at the tick boundaries the real-time tick, a mask queue entry and the lag
group.

Release 2.0's RTL without the gates (revision 2's, folded into rtl/) gave
12.21 mW in idle and 16.33 mW for a frame through the same flow to the tree
stage, within 4% of release 1.3's final figures, so the tree stage reads the
final power well. At synthesis the clock has no tree, so its figures leave out
the trunk.

What failed or was not checked
------------------------------

- Global routing of this tree stage ended at -0.684 ns setup, on a chain of
  over forty rebuffer cells that setup repair strung on a moment register's
  path. The flow now removes such chains before hold repair; that run had not
  finished when this record was written.
- Nothing after the tree stage exists for revision 3, so there is no sign-off,
  extracted timing or final power yet.
- The idle window holds two tick boundaries; the register copies of BLANK_EN
  and BLANK_LEN, loaded at boundaries where T mod 16 is 0, did not run in it.
