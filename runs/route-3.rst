route-3: registers kept, NW.b1 cleared, one setup miss
======================================================

route-2 left two checks open, rtl and the DRC rule NW.b1. Synthesis now keeps
every register, so the netlist holds the RTL's registers one for one, and the
moment loop's carry rows hold bits 30:1 only, because bit 0 is always zero and
its removal by synthesis had renamed the remaining bits. The product
registers' top bits, which hold constant ones from the Booth sign correction,
are listed under ``[[retimed]]``. A 2 um halo along each macro's pin edge
keeps the first row's n-well clear of the macro's own. The ECO now buffers any
register clock pin over 0.18 ns of slew and runs twice, each round from the
parasitics of the one before.

The first two starts stopped at global route. Hold repair there added 30
delay buffers on scan paths of the ring strips, and the incremental route
then stopped with GRT-0232. With congestion allowed in the incremental routes
(the whole route at the end decides the overflow), legalization failed beside
ring bank 0 (DPL-0036): band 1 stood at its floor of two strips and four free
rows. Band 1 now has eight free rows (95.9 um against 80.8 um), and the third
start went through. ``make signoff`` then ran the flow, ``signoff run`` (run
folder full-3) and the own checks.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 467 s
   PASS  drc          3 of 3 items passed, 1773 s
   PASS  clocks       16 of 16 items passed, 224 s
   FAIL  slack        38 of 39 items passed, 115 s
         fail setup/func/slow_1p08V_125C: -0.033724 ns (at least 0), u_ring_writer.frame_slot_q[0]_reg/Q to u_ring.u_bank_4.u_data_gate.u_cell/GATE; 1 of 15393 endpoints miss
   FAIL  record       14 of 16 items passed, 0 s
         fail excepted_endpoints: 840, recorded as 826 (within 0.02)
         fail power_mw: 57.045, recorded as 53.79 (within 1.08)
   SIGNOFF FAIL arf (not signed off): 28 passed; failed: slack, record

The setup miss runs from the writer's frame slot through the slot's modulo 6,
the read-busy select and the write request into the data clock gate of ring
bank 4 at the south edge, whose clock pin sits 1.3 ns ahead of the launching
flop. The second ECO round did not see it. Its worst path was the sequencer's
(entry_q through the 16-way blanking select into the frame count, -0.129 ns),
which was also the worst path after the tree (-0.133 ns) and at global route
before repair (-1.142 ns). Both paths were shortened in the RTL for route-4.
The record figures moved with the new netlist and are renewed with route-4.

.. list-table::
   :header-rows: 1

   * - figure
     - route-2 (full-2)
     - route-3 (full-3)
   * - setup slack, slow corner (ns)
     - +0.009
     - -0.034
   * - hold slack, slow and fast corners (ns)
     - +0.091, +0.045
     - +0.074, +0.051
   * - shift mode setup (ns)
     - +3.264
     - +2.775
   * - clock skew, port skew, clock slew at typical
     - 0.407 ns, 0.264 ns, 140 ps
     - 0.487 ns, 0.277 ns, 119 ps
   * - power, static drop
     - 53.8 mW, 0.31%
     - 57.0 mW (27.1 mW clock), 0.30% (3.6 mV)
   * - cells, cell area, utilization
     - 55,761, 990,853 um2, 62.1%
     - 56,075, 1,001,534 um2, 62.4%
   * - rtl, DRC markers
     - fail, 4 (NW.b1)
     - pass, 0

The own checks, run by ``make signoff`` on the same database:

.. code-block:: text

   check-scan: PASS 8 chains, 7227 flops, lengths 669 to 982, pattern out after exactly the length on 8 of 8, no chain mixes clk_core and clk_fabric
   check-stim: PASS 129 of 129 output bits equal their input exactly 3 clk_core cycles earlier, 129 of 129 output pins at the x of their input pin, through core and fabric resets
   check-util: PASS utilization 54.15% (726263 um2 in 35902 cells and 1086976 um2 in 8 macros on a 2254.08 x 1485.54 um core), die 2294.70 x 1529.80 um, aspect 1.5000
   check-handoff: PASS 8 items on build/handoff
   check-clock-trees: FAIL mean insertion difference 187 ps at slow, 144 ps at fast (limit 150 ps at slow)

check-clock-trees and check-loop looked for parasitics at a path that sign-off
does not write, and fell back to placement estimates with only a note. That
was also the case for the figures of route-2. Both checks now take the flow's
extracted parasitics and fail when these are missing or older than the
database. On the same database they give:

.. code-block:: text

   check-clock-trees: PASS mean insertion difference 29 ps at slow, 3 ps at fast (limit 150 ps at slow)
   check-loop: PASS loop_slack_ns 2.711 over 243 moment registers, slow corner

Not judged: density, the SRAMs' insides (black boxes). Glitch power is left
out of the power figure.

.. image:: route-3.png
   :width: 600
