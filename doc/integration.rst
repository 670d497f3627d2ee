Cottonwood-ARF integration notes
================================

``arf`` is delivered as a hard macro for the chip's top level. These notes give
what the top needs to place, power, clock and time it. Figures name the run in
runs/ that produced them.


Clocks
------

``clk_core`` and ``clk_fabric`` must come from one source with their rising
edges aligned, because paths between them are timed as synchronous
single-cycle paths and carry no synchronizer. Both pins sit side by side on the
north edge, and the block balances the fabric tree to the core tree within
150 ps. The top must deliver the two clocks to the pins with the same
insertion delay, within its own share of that skew. The block's own insertion
delay from the pins to its registers is about 2.5 ns at the slow corner and
1.1 ns at the fast corner, as a mean over the registers of each tree (run
route-4).

``clk_core`` is shared with the stimulation controller, whose 128-bit pattern
bus crosses the block with exactly three register stages on every bit.


Resets
------

Both resets are active low and may be asserted asynchronously. Each must stay
asserted for its minimum length: 3 ``clk_core`` cycles for ``rst_core_n`` and 16
``clk_fabric`` cycles for ``rst_fabric_n``, with the clocks running. Either
reset may be applied alone. The block accepts nothing on a port while the logic
behind it is in reset and for two cycles of its clock after the pin is
released.


Test
----

``scan_en`` and ``test_mode`` must be held at 0 in functional operation. In the
shift mode both clocks run at 25 MHz, ``scan_en`` and ``test_mode`` are 1, and
the eight chains are shifted through ``scan_in`` and ``scan_out`` (chains 0 to 5
on ``clk_core``, 6 and 7 on ``clk_fabric``).


Physical
--------

The block is a rectangle of aspect 3:2. Signals use Metal1 to Metal5. The supply
pins are TopMetal1 vertical straps across the whole block, and TopMetal2 is
left free for the chip. The readout pins are on the west edge, the cleaned
stream, AXI4-Lite and test pins on the east edge, and the stimulus bus enters
on the north edge and leaves on the south edge with every output bit at the x
position of its input bit, so that the bus can continue straight down the die.


Port timing
-----------

Budgets are the share of the period used outside the block, counted from the
mean clock arrival at the block's registers, and apply to both directions of
each interface.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - outside budget
   * - rd_*
     - clk_core
     - 3.7 ns
   * - out_*
     - clk_core
     - 3.3 ns
   * - stim_*
     - clk_core
     - 4.1 ns
   * - s_axi_*
     - clk_fabric
     - 6.5 ns

Ports are driven by the equivalent of ``sg13g2_buf_4`` and loaded with 20 fF in
the block's own timing.


Floorplan sizes
---------------

The outline is derived by the floorplan script from the synthesized netlist,
so these figures follow the run named (route-4 in runs/).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - standard-cell area at the floorplan
     - 727,551 um2
     - mapped cells after scan flop mapping, ABC buffers removed
   * - macro area
     - 1,086,975 um2
     - six 784.48 x 191.34 um and two 784.48 x 118.78 um macros
   * - core area
     - 3,349,952 um2
     - (cells + macros) / 0.54, rows snapped
   * - die
     - 2,295.51 x 1,530.34 um
     - 3:2, core plus a margin of about 20 um on every side
   * - central column
     - 686.1 um
     - core width less the two macro columns
   * - macro rows
     - 3 x 191.34 + 118.78 + 5.04 um
     - three ring rows, the moment store row and its gap
   * - band 1, band 2
     - 95.9 um, 689.4 um
     - the free height shared by the cell area that each band holds, band 1
       at its floor of two macro strips and eight free rows
   * - placed cell area
     - 845,570 um2 (57.7%)
     - after repair and buffering

The frozen RTL synthesizes to 41,317 cells, 36,008 at the floorplan once ABC's
buffers are removed, and the placed design holds 51,302. That corrects the
first estimate of about 31,000 cells. The standard-cell area of 0.73 mm2 at the
floorplan (0.85 mm2 placed) compares with the planned 0.63 mm2.
