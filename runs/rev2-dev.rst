rev2-dev: revision 2 on the database of release-1.2, before the release start
=============================================================================

Two development runs of ``make rev2`` at eight threads, with
``ECO_BASE`` at the final database of release-1.2 (built at 913f691, the
scripts of which the base of release 1.3 keeps), chose the clusters, checked
the new links and renewed runs/signoff.csv for arf_rev2. The first used a
working copy of the change list before ad4e7ac, the second the list of ad4e7ac.
Each ECO stage took about 8 minutes.

Clusters were chosen on the base's arrivals (eco/arrivals.tcl, list applied in
memory). The spare registers of both candidate areas are clocked 0.1 to 0.2 ns
ahead of the design's registers at the fast corner, and the request's cluster
c13 (0.931/1.029 ns early/late, fast) is clocked after the edge register's
cluster c34 (0.838/0.927 ns), so the request and edge registers needed no
delay between them. The flag's output and the request's scan output needed
delay into the read data and scan registers (1.01/1.12 ns).

First run. The list put an inverter pair of xnor2 cells (second input on the
tie-low) on each scan link. Sign-off passed every check but goals and record,
and check-scan failed:

.. code-block:: text

   check-scan: FAIL chain 5 has 0 scan loads after spare_c34_flop_1, flop 712; chain 7 has 0 scan loads
   after spare_c13_flop_0, flop 38; scan flops on no chain: 900, first u_axil_regs.bresp_q\[0\]_reg

check-scan traces a chain through buffers and inverters only. The in-memory
slacks showed that the two buffers on each link hold alone (0.17 ns estimated),
so the second run's list drops the xnor2 pairs, and the scan links pass
buffers alone.

Second run (list of ad4e7ac):

.. code-block:: text

   eco: 46 nets rerouted, 0 spare diodes, no instance changed
   nets_added 22, spare_pins_connected 57, load_pins_moved 5, spare_flops_stitched 3
   check-scan: PASS 8 chains, 7193 flops, lengths 669 to 978, pattern out after exactly the length on 8 of 8,
   3 spare flops taken by rev2_changes.txt
   check-spares: PASS 79 of 79 clusters, 2370 cells, ... worst cover distance 186.0 um (radius 200 um),
   24 taken by rev2_changes.txt
   checks: PASS check-scan check-scan-enable check-stim check-loop check-clock-trees check-util check-spares
   rev2-checks: PASS

.. list-table:: Timing of the second run, extracted
   :header-rows: 1

   * - figure
     - base
     - revision 2
   * - setup slack, slow corner, func
     - +0.219 ns
     - +0.224 ns
   * - hold slack, slow and fast corners
     - +0.205 ns, +0.050 ns
     - +0.205 ns, +0.050 ns
   * - worst new link, hold, fast corner
     -
     - +0.184 ns (edge register to flag, scan data)
   * - worst new link, setup, slow corner
     -
     - +3.012 ns (``out_ready`` to the flag)

Sign-off. The first run's whole ``signoff run signoff/arf_rev2.toml`` passed
29 checks, equiv, rtl, gatesim (24 of 24), DRC and LVS among them, and failed
goals and record:

.. code-block:: text

   FAIL  goals        5 of 6 items passed, 0 s
           fail cells_added: 2 (at most 0)
   SIGNOFF FAIL arf_rev2 (not signed off): 29 passed; failed: goals, record

frozen passed its four items (base_layers 0 changes), and the instance lists of
its start and final netlists are equal. A database with only the two tie-high
connections of the list applied, and no routing, gives cells_added 2 on its
own: the base netlist writes the open tie-high cells as ``sg13g2_tiehi
spare_c34_tiehi_0 ();``, and the command counts them as added once they drive
a net. The row ``arf_rev2:goals:cells_added`` in signoff/pending gives this as
a fault of the command, with the ECO stage's comparison of every instance
before and after (``instances_changed 0``) standing in. Record failed because
runs/signoff.csv had no arf_rev2 row. The row was recorded from the second run
with ``--record`` before the release start (finding R13).

Not run on the development databases: the whole sign-off on the second run's
database (the release run does it), and ``signoff run --release``.
