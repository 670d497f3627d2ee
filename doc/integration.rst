Cottonwood-ARF integration notes
================================

``arf`` is delivered as a hard macro for the chip's top level. These notes give
what the top needs to place, power, clock and time it and cannot read from the
views. Every figure names the run in runs/ that produced it.

These notes describe release 1.3, the delivered release, whose views came from
run release-1.3 in build/rev2/handoff; release 1.3 and its build are at commit
396117a. Release 2.0 (revision 3, the power cut at its causes on all layers)
is in development on main, with revision 2's function in the RTL; its figures
replace these once it is signed off.

Release 1.3 is revision 2 of the block, made from release 1.2 in metal alone.
Software tells the revisions apart by ID, which reads 0x41524632 in revision 2
and 0x41524631 in revision 1 (releases 1.0 to 1.2). Revision 2 adds STATUS bit
11, SATURATED (W1C), set by every beat of the cleaned stream with bit 63 set
(interface specification, section Registers). Outline, pins, pin order, macro
places and supply straps are release 1.2's, and so release 1.0's, so the
abstract of release 1.3 drops in for theirs.


Hand-off views
--------------

``make handoff`` writes the views from the final database, and ``make
check-handoff`` checks them against each other and against the database.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - arf.gds
     - the layout, with the kit's cells and SRAMs merged in
   * - arf.lef
     - the abstract: outline, signal pins, supply straps and obstructions
   * - arf.v
     - the final netlist, with scan and the ECO cells
   * - arf_slow.spef, arf_fast.spef
     - extracted parasitics of each corner
   * - arf_slow.lib, arf_fast.lib
     - timing models of the functional mode at each corner
   * - arf_func_slow.sdc, arf_func_fast.sdc, arf_shift_slow.sdc, arf_shift_fast.sdc
     - the block's constraints per mode and corner, every value a number
   * - arf_loop_slow.txt
     - the moment loop's worst setup paths at the slow corner

The timing models describe the functional mode. They are written from the
routed netlist with the extracted parasitics of their corner and propagated
clocks, in a session with that corner alone. Each clock pin carries the tree's
insertion delay, inputs have setup and hold arcs and outputs have
clock-to-output arcs over load. No OCV derate is included, so the top applies
its own. VDD and VSS are ``pg_pin`` groups at 1.08 V (slow) and 1.32 V (fast),
and every signal pin names both. Shift needs no model of its own at the top.
``scan_en`` and ``test_mode`` are static in both modes and have no arcs, the
resets stay inactive during shift, and the ``scan_in`` and ``scan_out`` arcs of
the functional model are the same cells and wires that shift at 25 MHz with
16 ns outside budgets.

The SDC files hold plain SDC commands only: the clocks (8.138 and 16.276 ns in
the functional mode, 40 ns in shift), uncertainty, 5% early and late derates,
case analysis on the test pins, driving cell and load, and port delays as
numbers. A port delay is the outside budget counted from the mean clock arrival
at the block's registers, so each file holds the budget plus or minus that
arrival at its corner. Each exception carries its reason as a comment. They
are meant for timing the block's netlist with its SPEF, and give the same port
slacks as the project's own constraints within 1 ps (check-handoff).


Clocks
------

``clk_core`` and ``clk_fabric`` must come from one source with their rising
edges aligned, because paths between them are timed as synchronous single-cycle
paths and carry no synchronizer. Both pins sit side by side on the north edge,
and the block balances the fabric tree to the core tree. The timing models
carry no path between the two clocks, so a top timed with them alone can't see
a setup or hold failure between them. The top must time the paths between
``clk_core`` and ``clk_fabric`` flat, with the block's netlist and parasitics
(arf.v, arf_slow.spef and arf_fast.spef) at both corners, and deliver the two
clocks to the pins so that those paths meet. The block's own insertion delay
from the pins to its registers, as a mean over the registers of each tree, is
given below (run release-1.3, revision 2, sign-off clocks).

.. list-table::
   :header-rows: 1

   * - clock
     - slow corner
     - fast corner
   * - clk_core
     - 2.68 ns
     - 1.05 ns
   * - clk_fabric
     - 2.62 ns
     - 1.08 ns

``clk_core`` is shared with the stimulation controller, whose 128-bit pattern
bus crosses the block with exactly three register stages on every bit.


Resets
------

Both resets are active low and may be asserted asynchronously. Each must stay
asserted for its minimum length, with the clocks running.

.. list-table::
   :header-rows: 1

   * - pin
     - minimum length
     - clears
   * - rst_core_n
     - 3 ``clk_core`` cycles
     - the ring writer, moment loop, fit unit, blanking sequencer and output
       formatter. The stimulus pipeline has no reset
   * - rst_fabric_n
     - 16 ``clk_fabric`` cycles
     - the AXI4-Lite register file, which then loads its defaults

Either reset may be applied alone. The block accepts nothing on a port while
the logic behind it is in reset and for two cycles of its clock after the pin
is released.


Test
----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - scan_en
     - test_mode
     - scan pins
   * - func
     - 122.88 and 61.44 MHz
     - 0
     - 0
     - ``scan_in`` ignored, ``scan_out`` toggles with the flops
   * - shift
     - both 25 MHz
     - 1
     - 1
     - eight chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 5 are on
       ``clk_core``, 6 and 7 on ``clk_fabric``

In the shift mode the resets must be held inactive. The chains hold
7,193 flops, three of them spare flops that revision 2 stitched in metal (run
release-1.3, check-scan).

``scan_en`` reaches 8,126 scan flop and clock gate pins through a planned tree of
1,372 buffers in at most 11 levels. A change on the pin reaches the last of them
3.526 ns later at the slow corner and 1.740 ns later at the fast corner (run release-1.3,
check-scan-enable). The test controller must allow 4.5 ns between a change on
``scan_en`` and the next active edge of either clock, which is the slow-corner
figure with a margin of about 25%. ``test_mode`` reaches its three loads within
0.64 ns and is meant to be held for a whole test.


Metal-only changes
------------------

The block carries 79 clusters of spare cells, so that a change found after tape-out
can be made in the metal layers alone. Every standard-cell site lies within
200 um of a cluster. A cluster holds two scan flops (``sg13g2_sdfrbpq_1``), a
clock gate (``sg13g2_slgcp_1``), two antenna diodes, 18 small gates (nand2,
nor2, xnor2, mux2, a21oi, o21ai, nand3, a22oi, inverters and buffers), six
tie-low cells and one tie-high cell. The spares take 30,674 um2, 3.3% of the
standard-cell area. Their names give cluster, function and index
(``spare_c07_nand2_1``), and the final database's listing gives every spare's
place (check-spares, spares.tsv).

Every spare input is tied low through a tie cell of its own cluster, so an ECO
frees it by cutting that connection in metal. The cluster's clock gate hangs on
a leaf of its clock domain's tree with its enable tied low, and clocks the
cluster's two flops, whose scan enable and reset pins are already loads of their
networks. A flop taken by an ECO therefore gets its clock by joining the gate's
enable to an enable net, or to the cluster's tie-high, and needs no new buffer.
A rerouted net that breaks the antenna rule takes a spare diode of the nearest
cluster. The ECO stage in eco/ reads a list of such connections, reroutes only
the nets that it touches, and fails rather than add, move or resize any cell
(run eco-rehearsal rehearses it on release 1.2). Revision 2 took 24 of the
spares in clusters c34 and c13 (specification, section Revision 2), and every
site still lies within 186 um of a cluster and 191 um of a free spare flop (run
release-1.3, check-spares).


Supplies
--------

VDD and VSS are TopMetal1 straps that run north to south across the whole
block, 4 um wide, with 4 um between the two nets and a pitch of 151.2 um for
each net, the first at 30 um from the core's west edge, plus the ring of 5 um
on Metal5 and TopMetal1 just inside the die. The abstract gives each strap as
a pin. The top connects them from TopMetal2 by vias on the straps, along their
whole length where it can.

On the sign-off workload, back-to-back bursts, the block draws 55.6 mW at the
typical corner, about 46 mA from 1.2 V: 12.9 mW in its clock trees, 14.5 mW
in registers, 8.8 mW in logic, 19.4 mW in the SRAMs and 0.015 mW of leakage
(run power-rate). The sign-off's own figure, 42.7 mW, is low by 12.9 mW,
because its power engine weights the SRAMs' clock energy by independent enable
duties. The corrected figure counts each SRAM clock edge in its enable state.
The block keeps half of the 3% static drop limit, 18 mV, for its own grid, and
leaves the other half to the chip's grid and package. With the straps held at
the supply, its grid drops 1.8 mV (0.15%) at 55.6 mW (run power-rate, sign-off
power and ir with the corrected SRAM power).


Power at the operating rate
---------------------------

In operation the block sees one tick of 64 beats every 3,840 core cycles and
processes each 16-tick frame in one phase. With the workload of run
power-rate, whose strobe in every frame adds one region's blanked emits and
refill, the phase is 4,609 cycles long. Without blanking a frame's 256 bursts
take 16 cycles each, 4,096 cycles, and the phase ends one pipeline latency
later. The chip's budget
should use these figures at the typical corner, 1.2 V, from run power-rate
on release 1.3. They include the SRAM clock energy counted from the
simulation, and leave out glitches.

.. list-table::
   :header-rows: 1

   * - condition
     - power
     - current at 1.2 V
   * - idle, both clocks running, no beats
     - 12.7 mW
     - 10.6 mA
   * - frame average, beats at the tick's start
     - 16.7 mW
     - 13.9 mA
   * - frame average, one beat every 60 cycles
     - 16.8 mW
     - 14.0 mA
   * - peak, over a frame's 37.5 us processing phase
     - 63.6 mW
     - 53.0 mA
   * - back-to-back bursts (sign-off workload)
     - 55.6 mW
     - 46.4 mA

The peak lasts 37.5 us once a frame (500 us), so the chip's supply must carry
it, while its heat follows the frame average. Idle power is 80% clock trees,
which run whether the block has work or not.


Physical
--------

The block is a rectangle of 2,293.85 x 1,529.23 um, aspect 3:2. Signals use Metal1 to
Metal5, and signal pins are 0.3 um wide and 1 um deep on the die edge, on
Metal2 on the north and south edges and on Metal3 on the east and west edges.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - north
     - ``stim_in_*``, ``stim_strobe``, ``stim_region``, both clocks and both
       resets
   * - south
     - ``stim_out_*``, each data bit at the x position of its input bit
   * - west
     - the readout stream ``rd_*``
   * - east
     - the cleaned stream ``out_*``, AXI4-Lite ``s_axi_*``, ``scan_*`` and
       ``test_mode``

The abstract obstructs Metal1 to TopMetal1 over the whole block, set back from
each pin by the layer's minimum spacing, so the top routes no signal across the
block below TopMetal2. TopMetal2 is left to the chip over the whole block, and
the block has no shape on it. No further keep-out is needed around the
outline: the core already keeps 20 um from the die edge.


Port timing
-----------

Budgets are the share of the period used outside the block, counted from the
mean clock arrival at the block's registers, and apply to both directions of
each interface, in both modes.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - outside budget, func
     - outside budget, shift
   * - rd_*
     - clk_core
     - 3.7 ns
     - 3.7 ns
   * - out_*
     - clk_core
     - 3.3 ns
     - 3.3 ns
   * - stim_*
     - clk_core
     - 4.1 ns
     - 4.1 ns
   * - s_axi_*
     - clk_fabric
     - 6.5 ns
     - 6.5 ns
   * - scan_in, scan_out
     - clk_core (chains 0 to 5), clk_fabric (chains 6 and 7)
     - 3.3 ns on clk_core, 6.5 ns on clk_fabric
     - 16 ns

Ports are driven by the equivalent of ``sg13g2_buf_4`` and loaded with 20 fF in
the block's own timing. The resets carry no single-cycle budget, only a bound
of one core period from the pin.


Neighbours
----------

The block assumes the following of the blocks around it.

- The readout source sends each tick as 64 beats with ``rd_first`` on group 0,
  may stall in any cycle, and waits while ``rd_ready`` is low. It must keep
  pace with real time on average, because strobes are placed against a
  real-time tick. STATUS.LAGGING reports a lag of 2 ticks, and
  STATUS.MASK_LOST a lag of 16 ticks, at which strobes can no longer be
  placed (interface specification, section Registers).
- The stimulation controller drives ``stim_strobe`` and ``stim_region`` from
  ``clk_core`` registers and takes the pattern bus after exactly three
  ``clk_core`` cycles, whatever ``stim_in_valid`` does. A strobe is one cycle
  high, and every cycle high is a strobe.
- The spike detector takes the cleaned stream with valid and ready, may hold
  ``out_ready`` low in any cycle, and reads the flags of each beat (blanked,
  off center, unfitted, saturated) as the interface specification gives them.
  A burst streams one beat a cycle while ``out_ready`` stays high.
- The AXI4-Lite master takes a write's response before it issues a read that
  must see the write, because release 1.3 can take a read ahead of a write
  that waits for the previous write's response and then returns the register
  before the write.


Floorplan sizes
---------------

The outline was derived by the floorplan script from release 1.0's synthesized
netlist and is kept since, so that the abstract of a later release drops in.
The cell figures follow the run named (release-1.1 in runs/).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - standard-cell area at the floorplan
     - 724,624 um2
     - mapped cells after scan flop mapping, ABC buffers removed
   * - macro area
     - 1,086,975 um2
     - six 784.48 x 191.34 um and two 784.48 x 118.78 um macros
   * - core area
     - 3,347,100 um2
     - (cells + macros) / 0.54, rows snapped
   * - die
     - 2,293.85 x 1,529.23 um
     - 3:2, core plus a margin of about 20 um on every side
   * - central column
     - 684.2 um
     - core width less the two macro columns
   * - macro rows
     - 3 x 191.34 + 118.78 + 5.04 um
     - three ring rows, the moment store row and its gap
   * - band 1, band 2
     - 95.9 um, 689.4 um
     - the free height shared by the cell area that each band holds, band 1
       at its floor of two macro strips and eight free rows
   * - placed cell area
     - 846,601 um2 (57.8%)
     - after repair and buffering

The RTL synthesizes to 41,318 cells, 35,959 at the floorplan once ABC's
buffers are removed, and the placed design holds 51,498. That corrects
the first estimate of about 31,000 cells. The standard-cell area of 0.72 mm2
at the floorplan (0.85 mm2 placed) compares with the planned 0.63 mm2.
