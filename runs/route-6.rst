route-5 and route-6: the RTL findings after the freeze
=====================================================

A reading of route-4 found state and branches that served no function
(design review rows R1 to R3). The ahead count A is removed (R1), the RTL
assertions wait for the first reset (R2), the blanking cycle count loses its
reset, the readiness of a staged burst loses its next-frame term, and the ring
writer loses its two-frames-ahead pacing arm (R3, each by a proof in
formal/). route-5 built the design after R1 and R2 alone, as an early look,
and route-6 after all of them. Both ran ``make signoff`` from a clean checkout
into an empty build folder at eight threads.

route-5 (commit 45db79f) passed every check but record, which still held the
figures of route-4: the 36 flops of A and their paths took 12 endpoints out of
the excepted count (848 against 860). route-6 (commit 6963893) failed record
for the same reason and electrical on one pin.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_ring.u_bank_1.u_macro/A_DIN[41] 0.6481 ns (at most 0.5952)
   FAIL  record       13 of 16 items passed
         fail excepted_endpoints: 822, recorded as 860 (within 0.02)
         fail power_mw: 54.867, recorded as 56.157 (within 1.12)
         fail setup_slack_ns: 0.008272, recorded as 0.21858 (within 0.163)
   SIGNOFF FAIL arf (not signed off): 27 passed; failed: electrical, record

The write-data flop of bit 41 sits beside the macro's pins and also starts a
scan hop to its chain neighbour about 570 um away, so it drove 0.14 pF of
route. The ECO repaired setup and hold but never looked at slew. Each ECO
round now counts slew and capacitance misses as well and runs repair_design
with 5% margins ahead of the timing repair (commit 15f189f). runs/signoff.csv
was renewed from route-6 (commit 22fdf36), since the RTL changes move the
recorded figures.

In route-6 the block's worst setup path (+0.008 ns) ran from the ring's lane
select registers into its sample registers, which no group of the worst-path
report held, so that report named the control logic (+0.125 ns) as the limit.
The report now has groups for the ring samples, the SRAM inputs and the clock
gate enables, and it stops when the block's worst path lies outside every
group. The path itself is limited by clock skew: its capture flop is clocked
0.52 ns before its launch flop on the core tree (skew 0.484 ns in route-6).

.. code-block:: text

   ring_sample
     startpoint     u_ring.select_lane_q[0][4]_reg/Q
     endpoint       u_ring.sample_q[1][14]_reg/D
     slack          0.008 ns, required 9.614, arrival 9.606
     launch clock   clk_core at u_ring.select_lane_q[0][4]_reg/CLK, 2.655 ns after its edge at 0.000
     capture clock  clk_core at u_ring.sample_q[1][14]_reg/CLK, 2.131 ns after its edge at 8.138

.. list-table::
   :header-rows: 1

   * - figure
     - route-4
     - route-5
     - route-6
   * - setup slack after the tree, at global route, final (ns)
     - +0.077, -0.102, +0.219
     - +0.080, -0.013, +0.108
     - +0.082, -0.050, +0.008
   * - first ECO round found (setup, hold, ns)
     - -0.214, not kept
     - -0.105, -0.035
     - -0.449, -0.027
   * - hold slack, slow and fast corners (ns)
     - +0.083, +0.050
     - +0.058, +0.050
     - +0.057, +0.036
   * - shift mode setup (ns)
     - +3.207
     - +2.627
     - +2.982
   * - moment loop slack, own check (ns)
     - +3.117
     - +3.136
     - +2.784
   * - mean insertion difference of the trees, slow and fast (ps)
     - 5, 12
     - 14, 27
     - 114, 34
   * - power, static drop
     - 56.2 mW, 0.27%
     - 55.7 mW, 0.24%
     - 54.9 mW, 0.18%
   * - cells, cell area, utilization routed
     - 55,782, 995,953 um2, 62.2%
     - 55,750, 993,740 um2, 62.2%
     - 55,929, 995,157 um2, 62.2%
   * - die (um)
     - 2,295.51 x 1,530.34
     - 2,293.67 x 1,529.11
     - 2,293.85 x 1,529.23
   * - mutants, all and control
     - 26 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 18 of 20

Every own check passed in both runs (scan shift on 8 chains of 7,190 flops,
stimulus bus at 3 cycles on 129 bits, utilization 54.12% and 54.13%, the
hand-off check as it stood, and the four-state check). The fabric tree came
out 114 ps later than the core tree at the slow corner in route-6, against
5 ps in route-4 and the limit of 150 ps. The tree builder's estimates at the
tree and at global route (-148 ps and -61 ps) did not predict it, and the
flow was not changed for it.

.. image:: route-6.png
   :width: 600
