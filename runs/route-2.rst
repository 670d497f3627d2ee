route-2: clock buffers renamed, second whole sign-off run
=========================================================

route-1 left every check that reads the final netlist unable to run, because
the clock padding and the SRAM clock lanes gave a buffer and its output net the
same name. Buffers are now named clkbuf_* and their nets clknet_*, and the
flow was run again from the clock tree with nothing else changed. Then
``signoff run signoff/arf.toml`` was run whole on the new database (run folder
full-2, with --record), and structure and crossings again (sc-2) once the
unread AXI bits and the reset crossings were listed in signoff/arf.toml.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   FAIL  rtl          2 of 6 items passed
         fail registers: 2504 of 7259 registers' next states differ from the RTL: u_axil_regs.ctrl_blank_en, ...
         note: 63 registers of the RTL have no partner: ..., u_fabric_reset.sync_q[1], ...
   PASS  structure    7 of 7 items passed      (sc-2)
   PASS  crossings    5 of 5 items passed      (sc-2)

.. list-table::
   :header-rows: 1

   * - figure
     - route-1 (full-1)
     - route-2 (full-2)
   * - setup slack, slow corner (ns)
     - +0.072 (parasitics of 201 nets missing)
     - +0.009
   * - hold slack, slow and fast corners (ns)
     - +0.218, +0.050
     - +0.091, +0.045
   * - shift mode setup, hold (ns)
     - +3.201, +0.050
     - +3.264, +0.045
   * - clock skew, port skew, clock slew at typical
     - 0.398 ns, 0.250 ns, 131 ps
     - 0.407 ns, 0.264 ns, 140 ps
   * - power, static drop
     - not run
     - 53.8 mW (23.9 mW clock), 0.31% (3.7 mV)
   * - cells, cell area, utilization
     - 55,818, 991,063 um2, 62.1%
     - 55,761, 990,853 um2, 62.1%
   * - DRC markers
     - 4 (NW.b1)
     - 4 (NW.b1)

The four DRC markers sit at the same places as in route-1.

The project's own checks on the same database (``make checks``) all pass:

.. code-block:: text

   check-scan: PASS 8 chains, 7201 flops, lengths 662 to 980, pattern out after exactly the length on 8 of 8
   check-stim: PASS 129 of 129 output bits equal their input exactly 3 clk_core cycles earlier, 129 of 129 output pins at the x of their input pin
   check-loop: PASS loop_slack_ns 2.687 over 243 moment registers, slow corner
   check-clock-trees: PASS mean insertion difference 99 ps at slow, 71 ps at fast (limit 150 ps at slow)
   check-util: PASS utilization 54.14%, die 2294.22 x 1529.48 um, aspect 1.5000

The rtl check fails almost only in the register file. Synthesis merged the
register file's clear-request synchronizer with the fabric reset synchronizer,
since both take a constant 1 and are reset by the same pin, so the RTL's
u_fabric_reset.sync_q[1] has no partner. From start states that no reset
produces, the RTL's two registers disagree and the netlist's one register
cannot follow both, which shows at every flop that the fabric reset or the
clear request drives. This is the likely cause, not yet proved. The
netlist is proved equal to the synthesized one (equiv), and the bench passes
on both netlists from random and all-ones starts (gatesim), so the function is
covered, but the check stays open until the two synchronizers are kept apart
in synthesis and the flow is run again.

Not judged: density, the SRAMs' insides (black boxes). Glitch power is left
out of the power figure.

.. image:: route-2.png
   :width: 600
