place-2: first placement of the full design
===========================================

The full-size RTL (FIT_MULTIPLIERS = 4) was taken through synthesis, scan flop
mapping, floorplan, pins, power grid, global placement, resize and detailed
placement with ``make flow`` at 4 threads, from the commit named in the run
table. Timing is at the slow corner with ideal clocks, 5% OCV and 250 ps of
setup uncertainty.

The run before it (place-1) missed by 0.321 ns on a ripple carry in the fit
unit's final adder. Yosys maps an adder to a ripple chain unless told
otherwise, and at the slow corner that chain alone took most of the period.
Adders are now mapped to Kogge-Stone carries (Yosys's own techmap choice),
which cost a little area and removed the path.

.. code-block:: text

   wns_slow_ns 0.043
   tns_slow_ns 0.000
   moment_loop_slack_ns 3.426
   cells 50379
   cell_area_um2 835861
   macro_area_um2 1086975
   utilization_pct 57.4

   u_ring_writer.port_tick_q[6]_reg/D (sg13g2_sdfrbpq_1)    7.52    7.48    0.04 (MET)
   u_axil_regs.g_weight[56].g_lane[1].lane_q[4]_reg/D       15.61   12.68    2.94 (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - WNS, slow corner (ns)
     - -0.321
     - +0.043
   * - worst path
     - fit unit, ripple carry
     - rd_valid to the port tick counter
   * - moment loop slack (ns)
     - not recorded
     - +3.426

Synthesis gave 41,302 cells, of which 4,779 ABC buffers were removed before the
floorplan, with 7,201 flops and 349 clock gates. The placed design holds 50,379
cells, well above the first estimate of 31,000, and the specification's
planned size is corrected to it. The standard-cell area of
0.84 mm2 against the planned 0.63 mm2 sets the die at 2,294 x 1,529 um for 54%
utilization at the floorplan (57.4% after repair). Eight scan chains are
stitched by location: six on clk_core of 979 to 980 flops and two on
clk_fabric of 662 and 663.

The moment loop closes with 3.4 ns to spare in its carry-save form, so the
binding paths are now the port paths and the fit's final adder.

Not run: clock tree, hold, routing, extraction. The drop estimate of the grid
(0.5% on VDD and 1.3% on VSS at 120 mW with default activity) is not the
workload's.

.. image:: place-2.png
   :width: 600
