Cottonwood-ARF interface
========================

This document gives what is seen at the ports and in the registers of ``arf``,
fully enough to verify the block from. Behaviour behind the ports is in the
specification.


Ports
-----

Every input is sampled, and every output changes, on the rising edge of the
clock named in the table. Budgets are the delays that the outside uses of the
period, counted from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget
     - edge
     - meaning
   * - clk_core
     - in
     - 1
     -
     -
     - north
     - core clock, 122.88 MHz
   * - clk_fabric
     - in
     - 1
     -
     -
     - north
     - fabric clock, 61.44 MHz, rising edges aligned with clk_core
   * - rst_core_n
     - in
     - 1
     - async
     -
     - north
     - core reset, active low
   * - rst_fabric_n
     - in
     - 1
     - async
     -
     - north
     - fabric reset, active low
   * - rd_valid
     - in
     - 1
     - clk_core
     - 3.7 ns
     - west
     - readout beat valid
   * - rd_ready
     - out
     - 1
     - clk_core
     - 3.7 ns
     - west
     - beat accepted when high with rd_valid
   * - rd_first
     - in
     - 1
     - clk_core
     - 3.7 ns
     - west
     - beat carries group 0 of a tick
   * - rd_data
     - in
     - 64
     - clk_core
     - 3.7 ns
     - west
     - four samples, lane i in bits 16i + 15 to 16i
   * - out_valid
     - out
     - 1
     - clk_core
     - 3.3 ns
     - east
     - cleaned beat valid
   * - out_ready
     - in
     - 1
     - clk_core
     - 3.3 ns
     - east
     - beat taken when high with out_valid
   * - out_data
     - out
     - 64
     - clk_core
     - 3.3 ns
     - east
     - one cleaned sample with its tags
   * - s_axi_awaddr, s_axi_awvalid, s_axi_awready
     - in, in, out
     - 12, 1, 1
     - clk_fabric
     - 6.5 ns
     - east
     - write address
   * - s_axi_wdata, s_axi_wstrb, s_axi_wvalid, s_axi_wready
     - in, in, in, out
     - 32, 4, 1, 1
     - clk_fabric
     - 6.5 ns
     - east
     - write data
   * - s_axi_bresp, s_axi_bvalid, s_axi_bready
     - out, out, in
     - 2, 1, 1
     - clk_fabric
     - 6.5 ns
     - east
     - write response
   * - s_axi_araddr, s_axi_arvalid, s_axi_arready
     - in, in, out
     - 12, 1, 1
     - clk_fabric
     - 6.5 ns
     - east
     - read address
   * - s_axi_rdata, s_axi_rresp, s_axi_rvalid, s_axi_rready
     - out, out, out, in
     - 32, 2, 1, 1
     - clk_fabric
     - 6.5 ns
     - east
     - read data
   * - stim_in_valid, stim_in_data
     - in
     - 1, 128
     - clk_core
     - 4.1 ns
     - north
     - stimulation pattern from the controller
   * - stim_strobe, stim_region
     - in
     - 1, 4
     - clk_core
     - 4.1 ns
     - north
     - stimulus strobe and its region code
   * - stim_out_valid, stim_out_data
     - out
     - 1, 128
     - clk_core
     - 4.1 ns
     - south
     - the pattern, three cycles later, to the electrode drivers
   * - scan_en, test_mode
     - in
     - 1, 1
     - static in func
     -
     - east
     - scan shift enable, test mode (0 in functional operation)
   * - scan_in, scan_out
     - in, out
     - 8, 8
     - shift mode only
     -
     - east
     - scan chains 0 to 5 on clk_core, 6 and 7 on clk_fabric

``scan_out`` is low in the RTL. The chains are stitched after placement.


Readout stream
--------------

A tick arrives as 64 beats, groups 0 to 63 in order, with ``rd_first`` high on
group 0. Lane i of group g is channel 4g + i. The source may insert idle cycles
anywhere and may send ticks back to back. ``rd_ready`` may be low in any cycle,
for pacing, and is low while the core is in reset and until its reset
synchronizer releases. Beats that break the framing rules are handled as the
specification's framing table gives and counted in FRAMING_COUNT.


Cleaned stream
--------------

Every beat is one channel-sample, in the order that the specification's
processing gives: frame by frame, group by group, the four channels of a group
in lane order, and within a channel the emits of each entering sample in tick
order.

.. list-table:: Output beat
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - clean
     - cleaned sample, two's complement. The raw sample when unfitted, 0 when
       blanked
   * - 31:16
     - raw
     - the sample as received (0 for a zero-filled sample)
   * - 39:32
     - channel
     - 0 to 255
   * - 55:40
     - tick
     - the sample's own tick index, wrapping at 65,536
   * - 60:56
     - d
     - signed offset of the sample from its window's center, -15 to 15.
       Code 10000 (-16) marks an unfitted sample
   * - 61
     - blanked
     - the sample is blanked, or belongs to a broken refill
   * - 62
     - off_center
     - fitted with d not 0
   * - 63
     - saturated
     - sample minus fit was clipped to 16 bits

``out_valid`` stays high until the beat is taken, and ``out_data`` does not
change while ``out_valid`` is high and ``out_ready`` low. While ``out_valid`` is
low, ``out_data`` holds the last beat sent (all zero after a core reset).
``out_valid`` is low during a core reset.


Stimulus bus
------------

``stim_out_valid`` and every bit of ``stim_out_data`` equal ``stim_in_valid`` and
``stim_in_data`` exactly three ``clk_core`` cycles earlier, with one exception:
a data stage loads only when the stage before it holds a valid pattern, so while
``stim_in_valid`` is low the data outputs hold the last valid pattern, delayed
by the same three cycles. The pipeline has no reset. Its outputs are unknown
for the first three cycles after power-up and are never disturbed by either
reset.

``stim_strobe`` is sampled in every ``clk_core`` cycle, with ``stim_region``.
Each cycle with the strobe high is one strobe.


Registers
---------

The AXI4-Lite slave decodes ``s_axi_awaddr[11:2]`` and ``s_axi_araddr[11:2]``.
Bits 1:0 are ignored. Write strobes are honoured per byte. Responses are OKAY
(00), SLVERR (10) for a refused write, and DECERR (11) for an address that no
register occupies, whose read data is 0.

The map below is that of revision 2, made in metal in release 1.3 and part of
the RTL from release 2.0, whose ID names the same programming model. Revision 1
(releases 1.0 to 1.2) differs in two places: ID reads 0x41524631, and STATUS
bit 11 is not implemented and reads 0. Software tells the revisions apart by
ID.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x41524632
     - block identifier and revision (revision 1: 0x41524631)
   * - 0x004
     - CTRL
     - RW
     - 0x3
     - bit 0 FIT_EN, bit 1 BLANK_EN
   * - 0x008
     - STATUS
     - RO, W1C
     - 0x0
     - bit 0 TABLE_OPEN (RO), bit 1 BYPASS (RO), bit 2 SYNCED (RO), bit 8
       FRAMING (W1C), bit 9 LAGGING (W1C), bit 10 MASK_LOST (W1C), bit 11
       SATURATED (W1C, from revision 2)
   * - 0x00C
     - FRAMING_COUNT
     - RO
     - 0x0
     - bits 15:0, framing errors since the core reset, saturating
   * - 0x010
     - LAG
     - RO
     - 0x0
     - bits 4:0 current lag in ticks, bits 12:8 largest lag since the core
       reset, both saturating at 31
   * - 0x014
     - TICK
     - RO
     - 0x0
     - bits 15:0 the writer's last started tick
   * - 0x040 + 4r
     - BLANK_LEN[r], r = 0 to 15
     - RW
     - 16
     - bits 5:0, blank length of region r in samples, 2 to 63
   * - 0x100 + 16d + 4k
     - WEIGHT[d][k], d = 0 to 15, k = 0 to 3
     - RW
     - default table
     - bits 17:0, signed weight. Reads are sign-extended to 32 bits

STATUS fields:

- TABLE_OPEN is 1 while CTRL.FIT_EN is 0 and either the core is in reset or
  the core's copy of FIT_EN is 0 and no fitted sample is left in the fit unit.
  No fit runs in a core reset and the copy is 1 after it, so the table can be
  loaded while the core is held in reset.
- BYPASS is 1 while the core emits valid samples unfitted (fitting disabled, or
  fabric reset bypass until the first frame boundary after its release).
- SYNCED is 1 once the writer has started a tick after the last core reset.
- FRAMING is set by every framing error. LAGGING is set in every cycle in
  which the lag (specification, section Blanking) is 2 ticks or more, and
  MASK_LOST in every cycle in which it is 16 or more, so a W1C while the lag
  lasts leaves the bit set. Each is cleared by writing 1 to it.
- SATURATED is set by every beat of the cleaned stream whose bit 63 is set, at
  the rising edge of ``clk_core`` at which ``out_valid`` and ``out_ready`` are
  both high. It is cleared by writing 1 to it. A fabric reset alone leaves it
  as it was. Revision 1 has no SATURATED, and bit 11 reads 0 there.

The core-side fields (STATUS bits 1, 2 and 8 to 11, FRAMING_COUNT, LAG and TICK)
read as their reset values while the core is in reset.

Write rules:

- A write to WEIGHT while TABLE_OPEN is 0 is answered with SLVERR and changes
  nothing.
- A write to BLANK_LEN whose bits 5:0, after the byte strobes are applied, are 0
  or 1 is answered with SLVERR and changes nothing. Bits 31:6 are ignored.
- A write to ID, FRAMING_COUNT, LAG or TICK is answered with SLVERR.
- Bits that a register's fields do not list are ignored on write and read as 0,
  except the upper bits of a WEIGHT read, which carry its sign.


Ordering and collisions
-----------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - AXI read and write pending in the same cycle, with ``s_axi_arready``
       low
     - the write is taken first, also while it waits for the previous write's
       response. The read is taken in a later cycle and returns the register
       after the write
   * - a register write and the state that it sets
     - the write takes effect at the ``clk_fabric`` edge at which
       ``s_axi_bvalid`` rises. A core copy at that edge or a later one takes
       the new value, and one at an earlier edge keeps the old value (a copy
       at a tick boundary is at the edge at which the tick's first beat is
       accepted). A read accepted after the write returns the new value
   * - write address and write data
     - accepted together, in the cycle in which both are valid and no write
       response is pending. ``s_axi_awready`` and ``s_axi_wready`` rise
       together
   * - a new request while a response is unaccepted
     - not accepted until the response is taken. One write and one read may
       be outstanding, never two of a kind
   * - WEIGHT write against a fit in progress
     - refused with SLVERR unless TABLE_OPEN is 1, so no fit mixes tables
   * - CTRL.FIT_EN write against a frame in flight
     - the core copies FIT_EN at the start of each frame of the moment loop.
       Samples of the current frame keep the old setting
   * - CTRL.BLANK_EN or BLANK_LEN write against a frame in flight
     - copied into the core at the next tick boundary where T mod 16 is 0.
       A strobe uses the length in force when it is sampled
   * - strobe in the cycle in which the writer accepts a tick's first beat
     - the strobe applies from the following tick
   * - STATUS W1C write in the same cycle as a new event on that bit
     - the event wins, and the bit stays set
   * - STATUS write of 1 to bit 11 against a saturated beat
     - the write clears SATURATED at the ``clk_core`` rising edge one
       ``clk_core`` period after the ``clk_fabric`` edge at which
       ``s_axi_bvalid`` rises. A saturated beat handed over at that edge or
       later leaves SATURATED set. One handed over at an earlier edge is
       cleared by the write
   * - rst_core_n alone, during AXI traffic
     - AXI unaffected. Core-side fields read as reset values while the core is
       in reset
   * - rst_fabric_n alone, during processing
     - the core switches to unfitted output from the cycle in which it sees the
       reset, then the register file returns to its defaults. Processing and
       blanking go on. Transfers in flight on AXI are abandoned, and no
       handshake is accepted until the reset synchronizer releases
   * - first access after a reset ends
     - held off (``rd_ready``, ``s_axi_awready``, ``s_axi_wready`` and
       ``s_axi_arready`` low) until the domain's reset synchronizer releases,
       two cycles of that domain after the reset pin rises, then accepted
       normally. The ready outputs can rise at the third edge after the pin
       rises, so the earliest transfer is at the fourth
