route-x1 to route-x3: spare cells and the planned scan enable tree
=================================================================

route-x1 ran ``make flow`` at eight threads into its own build folder, from
the work tree that became commit c34c13b, with the spare stage and the first
plan of the scan enable tree. route-x2 and route-x3 ran the clock tree and
global route stages again from route-x1's placed database, with the tree
changes below, at four and six threads. route-x3's global route equals that of
the release run of c34c13b figure for figure, so route-x3 was stopped there.

The spare stage placed 79 clusters: 63 on the grid, four at the units most
likely to change and 12 where the grid's clusters had moved out of a keep-out
and left sites beyond 190 um. check-spares read a worst distance of 186.0 um
over every site of route-x3's tree stage, 2,370 cells and 30,674 um2 (3.31% of
the standard-cell area).

Runs of route-x1 that stopped
-----------------------------

The first tree had nets of up to eight loads and set its buffers and nets, and
every spare, ``dont_touch``. Global route stopped twice on it:

.. code-block:: text

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net scan_en_tree_1050
   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'scan_en_tree_1136/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_en_tree_1161

The antenna repair stops on a ``dont_touch`` net, and the fanout repair on a
``dont_touch`` load. Its first run also left 4,266 supply pins of the spares
open, because ``global_connect`` skips ``dont_touch`` cells (found by
check-spares). The fix: supplies are connected before the spare gates, ties
and diodes are set ``dont_touch``, and the spare flops, their clock gate, the
tree and every net stay free.

The scan enable tree once routed
--------------------------------

route-x1 then ran to its final database. Its tree, now of seven loads a net,
gained 15 cells after the tree stage: 12 antenna diodes and three fanout
buffers where two diodes had taken a net over the fanout limit. The diodes sat
on nets of 775 um and more whose loads were buf_2 and buf_4 tree buffers. The
tree then had 12 levels, at the limit. For route-x2 and route-x3, a tree
buffer that loads a net longer than 250 um is at least buf_8, whose larger
gate keeps the net within the antenna rule.

route-x1 also named each tree net like its driver. SPEF then read the net's
nodes as pins of that instance (1,366 nets without parasitics at sign-off,
``STA-1652`` in the flow), and the sign-off netlist reader stopped on the
duplicate name. The nets now end in ``_out``.

.. list-table:: scan enable tree, global route stage
   :header-rows: 1

   * - figure
     - route-x1
     - route-x3
   * - tree buffers
     - 1,367
     - 1,372
   * - cells added by repair and antenna repair
     - 8 (6 diodes, 2 buffers)
     - 0
   * - levels, pin to deepest load
     - 12
     - 11
   * - setup slack, slow corner
     - -0.070 ns
     - -0.017 ns
   * - core tree skew, slow corner
     - 0.485 ns
     - 0.483 ns

Sign-off on route-x1
--------------------

A sign-off run of route-x1's final database without the decks passed size,
placement, grid, antenna, routing, slack, electrical, clocks and constrained,
with setup +0.246 ns and hold +0.030 ns. Structure, equivalence, crossings and
the RTL comparison could not read its netlist because of the duplicate names.
On a copy with the tree's nets renamed they passed with no entry for the
spares: the spare flops' reset pins are only noted as timed in no mode.

route-x1's worst setup path ended in the fit unit's digit registers, which no
path group of the worst-path report held, and that stage stopped as it should.
The report has a fit stage group since. route-x1's final figures are not a
release: its tree had the additions above, and its core tree skew at the slow
corner was 0.662 ns.
