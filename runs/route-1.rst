route-1: first routed block and the first whole sign-off run
============================================================

The placed design of place-2 was taken through the clock trees, global and
detailed routing, antenna repair, fill, an ECO round on the routed database and
the GDS, and then ``signoff run signoff/arf.toml`` was run whole on that
database (run folder full-1, both modes, slow, typical and fast corners).

Clock trees
-----------

The tree builder put the 137 clock gates of clk_core on a separate tree from
its 439 ungated flops and left gated branches of up to 128 sinks with 16 to 32
loads on one buffer, over the kit's fanout limit of 8. The first trees spread
the core insertion from 2.18 to 2.72 ns and left the fabric tree 0.53 ns early.
The tree script (flow/arf/clock.tcl) now splits every clock net over 8 loads by
location, pads the early gate groups to a common insertion, drives the eight
SRAM clock pins from their own lanes off the clk_core pin so that they lead
their capture flops (0.66 to 1.50 ns at the slow corner), and delays the
fabric root until the two trees' means agree.

.. code-block:: text

   clock clk_core slow: 5876 registers, insertion 2.254 min 2.405 mean 2.672 max, skew 0.418 ns
   clock trees slow: fabric mean minus core mean 0.061 ns

Routing
-------

Global routing with adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15
above gave no overflow (Metal2 43.6%, Metal3 44.4% of capacity). The hottest
tiles are in band 1's macro strips and at the stimulus stages. The first global
route stopped on its own timing gate at -0.140 ns, because the port buffer on
rd_first was a buf_1 driving 0.28 pF with a 1.79 ns slew that the kit's 2.5 ns
limit let through. A flow slew limit of 1.0 ns fixed it. Detailed routing took
35 minutes at 8 threads and converged to 0 violations, with one antenna diode.
Signal wire is 3.50 m on Metal2 to Metal5 and none above.

Sign-off run full-1
-------------------

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   ERROR equiv        ... Cannot add cell `\clkbuf_pad26084' because a signal with the same name was already created
   FAIL  parasitics   201 of 55920 loaded nets have no or partial parasitics: clkbuf_sram_root, ...
   FAIL  drc          rule/NW.b1: 4 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
   SIGNOFF FAIL arf (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, drc, parasitics, record

.. list-table::
   :header-rows: 1

   * - figure
     - place-2
     - route-1 (full-1)
   * - setup slack, slow corner (ns)
     - +0.043 (ideal clocks)
     - +0.072
   * - hold slack, fast corner (ns)
     - not timed
     - +0.050
   * - moment loop slack, slow corner (ns)
     - +3.426
     - +2.912 (flow's timing)
   * - cells
     - 50,379
     - 55,818
   * - cell area (um2), utilization
     - 835,861, 57.4%
     - 991,063, 62.1%
   * - clock skew, port skew (ns)
     -
     - 0.398, 0.250
   * - DRC markers
     - not run
     - 4 (NW.b1)

Two faults remain. The clock padding and the SRAM clock lanes were added by
editing the database and gave a buffer and its output net the same name. Yosys
refuses such a netlist, so every check that reads the final netlist (equiv,
rtl, structure, crossings, gatesim on the final netlist, power and ir) could not
run, and the SPEF reader took the net's nodes for the buffer's pins and dropped
the parasitics of about 200 nets (so slack and clocks in this run rest on
partial parasitics for those nets). Buffers are now named clkbuf_* and their
nets clknet_*, and the run from the clock tree is repeated.

The four NW.b1 markers lie at the middle of the pin edges of the four flipped
macros (x 413 and 1881 um, y 1235 and 215 um), where each SRAM's clock pin and
the last buffer of its clock lane are. A cell's n-well there faces the macro's
n-well across less than 1.8 um of p-well. The layout has not been examined
further, and the fault is not fixed in this run.

Not run or not judged: density (not checked by this configuration), record
(runs/signoff.csv not yet written), the SRAMs' insides (black boxes).

.. image:: route-1.png
   :width: 600
