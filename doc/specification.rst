Cottonwood-ARF specification
============================

Cottonwood-ARF removes stimulus artifacts from the 256 recording channels of a
stimulation-recording chip. Every channel carries 16-bit two's complement
samples at 32 kS/s. For every sample the block fits a cubic by least squares to
the centered window of 31 samples around it, and it outputs the sample minus
the fit. Channels are grouped into 16 stimulation regions, and a stimulus strobe
blanks the samples of one region for a programmed number of samples.

The block is one flat level, ``arf``, in IHP SG13G2. It runs at 122.88 MHz
(``clk_core``, 3,840 cycles per sample tick) with eight single-port SRAM macros,
and its register file runs at 61.44 MHz (``clk_fabric``). The ports and the
registers are given in the interface specification. This document gives the
function, the processing order that makes the output bit-exact, the clocks and
resets, the memories, the pipeline and the floorplan.

The reference model, ``model/arf_model.py``, implements the sections Sample
processing, Blanking and Fit arithmetic exactly. Where this document and the
model disagree, the document is corrected first and the model follows.


Data flow
---------

.. code-block:: text

   rd_* --> ring writer --> ring (6 x 512x64) --> moment loop --> fit --> output formatter --> out_*
                 |                                   |    ^
   stim_strobe --> blanking sequencer (tick masks) --+    +-- moment store (2 x 256x64)
   s_axi_* --> register file (clk_fabric) --> weights, enables, blank lengths
   stim_in_* --> 3 register stages --> stim_out_*

The readout delivers one tick (one sample of every channel) as 64 beats of four
channels. The ring writer stores the beats in the ring, which holds the last 48
ticks of every channel. For each channel and each new tick, the moment loop
slides the channel's window by one sample and updates four integer moments.
The fit unit turns the moments into the value of the fitted cubic at the sample
being emitted, and the output formatter sends the cleaned sample.


Sample processing
-----------------

Ticks, frames and slots
~~~~~~~~~~~~~~~~~~~~~~~

Ticks are numbered from 0, starting with the first tick that the ring writer
starts after a core reset. The 16-bit tick index wraps at 65,536. A frame is 16
consecutive ticks, frame f holding ticks 16f to 16f + 15. The ring holds three
frames. The slot of tick t is s = 16 (f mod 3) + (t mod 16), where the frame
counter f mod 3 is kept by its own counter running 0, 1, 2 in the writer and in
the moment loop. It is never derived from the 16-bit tick index, because 4,096
frames are not a multiple of three.

Slot s of channel group g is word 64 (s div 6) + g of ring bank s mod 6. A word
holds one readout beat, channel 4g + i in bits 16i + 15 to 16i.

Ring writer
~~~~~~~~~~~

The writer accepts beats through a two-entry skid buffer and writes each beat to
its slot. A beat is accepted when ``rd_valid`` and ``rd_ready`` are both high at
a rising edge of ``clk_core``. A beat with ``rd_first`` high starts a tick, and
the beats that follow it carry groups 1 to 63.

.. list-table:: Writer framing rules
   :header-rows: 1

   * - writer state
     - accepted beat
     - action
   * - after core reset, not synchronized
     - ``rd_first`` low
     - beat dropped
   * - not synchronized, or expecting group 0
     - ``rd_first`` high
     - tick t + 1 starts (tick 0 after reset), beat is group 0
   * - expecting group g, 1 to 63
     - ``rd_first`` low
     - beat is group g
   * - expecting group g, 1 to 63
     - ``rd_first`` high
     - framing error. Groups g to 63 of the current tick are written as zero
       samples and the regions that hold them are marked blanked for that
       tick. The beat then starts tick t + 1 as group 0
   * - expecting group 0 (after group 63)
     - ``rd_first`` low
     - framing error. The beat is dropped, and beats are dropped until the
       next beat with ``rd_first`` high. The whole run is one framing error

Each framing error increments the framing error count once and sets the sticky
framing status bit. A zero-filled group g touches region g div 4, so a
misplaced ``rd_first`` at group g blanks regions g div 4 to 15 for that tick.

The writer paces itself against the moment loop so that no unread sample is
overwritten. For group g it writes tick k of frame f + 1 only after the moment
loop has finished group g of frame f (for k from 1 to 15) or of frame f - 1 (for
k = 0). Until then the beat waits in the skid buffer and ``rd_ready`` is low.
Zero-filled groups obey the same rule. The writer is therefore never more than
one frame ahead of the loop, and while the last burst of frame f runs it can't
pass tick 1 of frame f + 1, so the first burst of frame f + 1 never becomes
ready before that burst ends. The proofs pacing_writer_ahead and
pacing_stage_ready show both from reset under these rules.

Moment loop
~~~~~~~~~~~

The moment loop processes channels in bursts. Once the writer has written tick
15 of frame f for every group of g's region (groups 4 (g div 4) to
4 (g div 4) + 3), the loop runs four bursts, for channels 4g to 4g + 3 in that
order, and then moves to group g + 1. The loop waits for the whole region
because a misplaced ``rd_first`` later in tick 15 still blanks the region's
earlier groups. Frames are processed in order, and
groups 0 to 63 in order within a frame. A burst takes the 16 ticks of frame f of
one channel as entering samples, one per update, in tick order.

The window centered at sample c covers samples c - 15 to c + 15. Its moments are
M_k = sum over j from -15 to 15 of j^k x[c + j], for k = 0 to 3. When sample e
enters, the center moves from c = e - 16 to e - 15. With the entering sample
x_e = x[e] and the leaving sample x_l = x[e - 31]:

.. code-block:: text

   M0' = M0 - x_l + x_e
   M1' = M1 - M0 + 16 x_l + 15 x_e
   M2' = M2 - 2 M1 + M0 - 256 x_l + 225 x_e
   M3' = M3 - 3 M2 + 3 M1 - M0 + 4096 x_l + 3375 x_e

Over a full window of 16-bit samples the moments need 21, 24, 28 and 31 bits
(sum of |j|^k times 32,768: 1,015,808, 7,864,320, 81,264,640 and 943,718,400).
The update is exact in integer arithmetic.

Window state and emission
~~~~~~~~~~~~~~~~~~~~~~~~~

Every channel keeps its moments and a refill count R (0 to 31, the number of
valid samples in the window). Each channel starts with R = 0. Sample e is
blanked when its tick's mask marks the channel's region (section Blanking). For
each entering sample the loop does exactly one of the following.

.. list-table:: Window state table
   :header-rows: 1

   * - entering sample e
     - state
     - action
   * - valid
     - R = 31
     - update with x_l, emit sample e - 15 at d = 0
   * - valid
     - R < 31
     - update with x_l taken as zero, from zero moments when R = 0. R becomes
       R + 1. Sample e - 15 was already emitted if R was below 15, and is
       otherwise deferred. When R reaches 31, emit samples
       e - 30 to e - 16 at d = -15 to -1, then sample e - 15 at d = 0
   * - blanked
     - R = 31
     - moments held. Emit samples e - 15 to e - 1 at d = 1 to 15 from the held
       window (centered at e - 16), then sample e as blanked. R = 0
   * - blanked
     - R < 31
     - moments held. Emit samples e - R to e - 1 as blanked, then sample e as
       blanked. R = 0

Emits happen in the order listed, and every sample of a channel is emitted
exactly once, in tick order. R alone tells whether a center was already
emitted, so no other count is stored. The first output of a channel after reset
is sample 0, fitted at d = -15 from the first full window, which is emitted when
sample 30 enters. A burst without blanking emits 16 samples in 16 cycles. A
burst emits at most 46 samples.

Emit cycles beyond the one of the update itself are inserted by the sequencer,
and the moment loop holds its registers during them. The update that completes
a refill emits nothing in its own cycle, because sample e - 30 lies in the bank
of the entering sample, so its 16 emits take 16 extra cycles. A blanked entry
has no update cycle. A burst takes at most 60 cycles. Nothing inside the
pipeline stalls. The sequencer issues the next update or emit only when it
holds an output credit (section Output).

During the first frame that the loop processes after a core reset, the
sequencer ignores every word that it reads from the moment store, because SRAM
contents survive a reset. Every channel then starts from R = 0.

Output
~~~~~~

Each emitted sample becomes one output beat, in emission order. The beat's
fields are given in the interface specification. Samples are emitted in one of
three forms.

.. list-table:: Emitted forms
   :header-rows: 1

   * - form
     - when
     - cleaned sample
     - d
     - flags
   * - fitted
     - valid sample, fitting enabled
     - x - fit(d), saturated to 16 bits
     - -15 to 15
     - off-center when d is not 0, saturated when the difference was clipped
   * - unfitted
     - valid sample, fitting disabled or fabric reset bypass
     - the raw sample
     - -16 (code 10000)
     - none
   * - blanked
     - blanked entering sample, or a sample of a broken refill
     - 0
     - 0
     - blanked

The output formatter holds a credit FIFO. Its depth is the pipeline length from
issue to the FIFO, plus the credit return latency, plus the output register, so
that a burst streams without a bubble while ``out_ready`` stays high. The
formatter never drops a beat.

Throughput
~~~~~~~~~~

Inside a burst the block emits one channel-sample per cycle. The throughput
figure is defined on the testbench's workload run, with no blanking and
``out_ready`` held high. For each burst, the samples emitted between the first
and last output beat of that burst, divided by the cycles that they span
(last - first + 1), are taken, and the figure is the smallest of these over the
run. The locked goal is at least 1.0.

With a back-to-back readout stream the frame period is about 4,930 cycles,
because the writer can't write ticks 1 to 15 of the next frame ahead of the
bursts that still need the old slots. That is well inside the 61,440 cycles of
a real frame (16 ticks of 3,840 cycles).


Fit arithmetic
--------------

The fit at offset d from the window center is

.. code-block:: text

   fit(d) = sum over k of  w_k(|d|) * (-1)^(k [d < 0]) * M_k
   w_k(d) = sum over i of  d^i N^-1[i][k],   N[i][k] = sum over j from -15 to 15 of j^(i + k)

Because the window is symmetric, N^-1[i][k] is zero when i + k is odd, so
w_k(-d) = (-1)^k w_k(d), and the table holds only d = 0 to 15.

The weight table holds 16 rows of four signed 18-bit weights W[d][k]. Column k
has its own binary point with F_k fraction bits, F = (20, 23, 27, 29), chosen so
that the largest default weight of each column fills the 18 bits (the largest
magnitudes are 0.0727, 0.0127, 0.000916 and 0.000126). The default table is
W[d][k] = round(w_k(d) 2^F_k), rounded to nearest with ties away from zero, and
is written by ``model/weights.py`` into ``rtl/arf_weight_defaults.svh``.

The fit is computed at full precision and rounded once:

.. code-block:: text

   S      = sum over k of  W[|d|][k] * s_k * M_k * 2^(29 - F_k)      s_k = -1 when k is odd and d < 0, else 1
   fit    = floor((|S| + 2^28) / 2^29) * sign(S)                     (round to nearest, ties away from zero)
   y      = x - fit
   clean  = min(max(y, -32768), 32767),    saturated = (y != clean)

S needs at most 52 bits with any table contents (18-bit weights times the
31-bit M3, plus the alignment and the sum of four terms), and every
intermediate is kept at full width. Nothing wraps. These conventions follow the
standards discussion of fixed-point sizing cited in the README: full-precision
intermediates, one rounding step, and saturation rather than wrap.


Blanking
--------

A strobe is one cycle of ``stim_strobe`` high with the region code on
``stim_region``. Region r holds channels 16r to 16r + 15. While the blanking
enable (CTRL.BLANK_EN) is 0, strobes are ignored. Framing errors blank as
described under Ring writer, whatever the enable.

Real-time tick
~~~~~~~~~~~~~~

The sequencer keeps a real-time tick T and a cycle count C. The writer starts
ticks when the readout delivers them, which may lag real time under output
backpressure, so strobes are placed against T and not against the writer.

- Before the first tick start after a core reset, T is undefined and C does not
  count.
- When the writer accepts a beat that starts tick t (at the port) and t is
  greater than T, or T is undefined, T becomes t and C restarts at 0. This is a
  tick boundary. Greater is taken modulo 2^16, as (t - T) mod 2^16 from 1 to
  32,767.
- Otherwise C counts cycles, and when it reaches 3,840, T increases by one and
  C restarts at 0. This is also a tick boundary.

Every region has a blank counter. A strobe for region r sets its counter to the
larger of its value and the region's blank length L_r (2 to 63). At each tick
boundary the sequencer forms the mask of the new tick T, with bit r set where
counter r is above zero, and then decreases those counters. A strobe sampled in
the same cycle as a boundary counts from the following boundary. So a strobe
blanks the L_r ticks that start after it, and a strobe during blanking extends
the interval.

The masks are kept in a queue of 16 entries indexed by T mod 16. A tick starts
in the cycle in which the writer accepts its first beat at the port, whatever
the skid buffer holds. When the writer starts tick t it takes entry t mod 16,
ORed with any framing-error blanking of that tick, as the tick's mask. If a tick
starts in the cycle in which T overwrites its queue entry, it takes the old
entry. The lag is T minus the writer's last started tick. At a lag of 16 the
queue entry of a tick not yet written is overwritten. STATUS.LAGGING and
STATUS.MASK_LOST report the lag (interface specification, section Registers).
With a back-to-back stream the writer is always
ahead, T follows the writer, and a strobe applies to the next tick that the
writer starts.

Blank lengths and the blanking enable are copied into the core in every cycle
until the first tick after a core reset, and then at every tick boundary where
T mod 16 is 0. A strobe in the cycle of a copy uses the new values. A strobe
before the first tick counts from the first boundary.


Control
-------

The register file lives in the ``clk_fabric`` domain behind the AXI4-Lite slave.
The core reads its outputs directly. The two clocks come from one source with
aligned rising edges, so these are synchronous paths timed by the SDC, and no
synchronizer is needed.

The fit enable is copied into the core at the start of each frame of the moment
loop (its first burst), and applies to every sample emitted by that frame's
bursts. After a core reset the copy is 1 until the first frame starts. The
weight table may be written only while STATUS.TABLE_OPEN is 1 (interface
specification, section Registers). Any other table write is answered with
SLVERR and changes nothing, so no fit ever mixes old and new weights.


Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - drives
   * - clk_core
     - 8.138 ns (122.88 MHz)
     - datapath, ring, moment store, stimulus pipeline
   * - clk_fabric
     - 16.276 ns (61.44 MHz)
     - AXI4-Lite slave and register file

Both clocks come from one source with their rising edges aligned. Paths between
them are synchronous single-cycle paths, timed from each launch edge to the next
capture edge. The clock pins stand side by side on the north edge, and the
fabric tree's insertion delay is matched to the core tree's within 150 ps.

Both trees run from the north edge, with at most eight loads on every clock
net because of the kit's fanout limit. The pin's own net is short: it drives
the unit gates of the moment loop (with the fit unit and output formatter), the
ring and the register file, which stand just below the pin, the root buffer of
the free branch, and the SRAM lanes. Each unit gate drives a buf_16 beside it,
and each of these and the free branch's root gets a tree of its own down the
die, so that nothing below a closed unit gate toggles and in idle only the
free branch runs from the pin. The trunks carry buf_4 repeaters, and every
register hangs below them through two small cells. A gated register is driven
by a buf_2 leaf buffer below a copy of its clock gate. An ungated register is
driven by a buf_2 leaf buffer on a net that also clocks gate copies, mostly
behind one buf_2 pad that stands where a gate copy would. Each leaf clock gate
of the RTL is copied once for each local group of its leaf buffers, so no
gated net crosses the die and the trunk reaches every copy at the same depth
as an ungated leaf. The writer's and the stimulus pipeline's gates take their
enables from input ports, whose budgets count from the registers' clock, so
they are copied among their registers like leaf gates. The load limits follow
from the slew limit of 150 ps at the typical corner.

.. list-table:: Clock tree cells
   :header-rows: 1

   * - cell
     - drives
     - load at most
   * - sg13g2_buf_4
     - the trunk, one repeater every 300 um
     - eight buffers or clock gates
   * - sg13g2_slgcp_1 (a copy of a clock gate)
     - leaf buffers of its group
     - 28 fF (about 120 ps of slew)
   * - sg13g2_buf_2
     - registers of one leaf group
     - 50 fF (about 105 ps of slew)

At the tree stage, each branch whose mean insertion delay lies early against
the largest branch of its clock is delayed at its root, then groups whose mean
lies below the tree's median are padded, and the drivers of late groups are
upsized. After global
routing, the drivers of groups that have become late are upsized again, mostly
where a clock net detours around the macros. The fabric tree's root is then
delayed until its mean matches the core tree's. The eight SRAM clock pins are driven by
their own chains of buffers from the ``clk_core`` pin, each behind its macro's
clock gate at the head of the chain, and lead their capture flops by 0.7 to
1.5 ns at the slow corner. That moves margin from the SRAMs'
input paths, which have about 5 ns to spare, to their read paths.

Clock gating
~~~~~~~~~~~~

Each unit's registers sit below a clock gate at the top of its subtree, so the
trunk below a gate stops while the unit has no work. The leaf gates of the
units stay below their unit gate. A unit gate's enable is the request that
reaches the unit in that cycle, together with the unit's own work in flight, so
every edge that changes a register of the unit passes, and a closed gate changes
no output. Every unit gate opens in scan shift and in ``test_mode``, and every
new gate above registers with a reset also opens while that reset is asserted.

.. list-table:: Unit gates
   :header-rows: 1

   * - gate
     - clock
     - units below it
     - open while
   * - u_loop_gate
     - clk_core
     - moment loop, fit unit, output formatter
     - the staged burst of a frame becomes ready, from the cycle before its
       vector capture, until the last beat of the frame has left the
       formatter and its credit has returned
   * - u_ring_gate
     - clk_core
     - ring read pipeline and the six bank ports
     - a read or write request, and each access until its data is captured
   * - u_writer_gate
     - clk_core
     - ring writer, but for its skid buffer entries, whose gates take the
       accept on the free clock
     - ``rd_valid``, a beat in the skid buffer, a zero fill, the end of a tick
       start
   * - u_stim_gate
     - clk_core
     - the stimulus pipeline's valid registers, whose data stages are gated by
       the valid ahead of them on the free clock
     - ``stim_in_valid``, a valid pattern in the pipeline, a core reset
   * - u_fabric_gate
     - clk_fabric
     - register file
     - an AXI valid, an open transaction or response, a clear pulse to the
       core, and from a fabric reset until its clear request has released

Inside and outside the units, a register group is clocked in every cycle in
which its next value can differ, and in no other. The blanking counters of a
region run on a tick while they count and on a strobe hit for the region, the
strobe capture on a strobe, the real-time tick on a tick boundary, the ring's
read pipeline behind each read, and the status registers of the moment loop,
the blanking sequencer, the writer and the formatter in the cycles in which one
of them changes. Each SRAM's clock pin is gated by the registered request that
drives its ``A_MEN``, so a macro sees a clock edge only in a cycle with an
access.

Some registers must act while their unit is idle, so they stay on the free
clock below a leaf gate that their own inputs open. The core's side of a
fabric reset (the bypass and its acknowledge) must see a reset between frames,
and the STATUS flags with their clear edge registers (FRAMING, LAGGING,
MASK_LOST and SATURATED) must take a W1C after the last beat of a frame. In
idle the tick timer and the reset synchronizers run in every cycle, and at
each tick boundary the real-time tick, one entry of the mask queue and the lag
group are loaded (the lag grows while the readout is stopped), with the
register copies at boundaries where T mod 16 is 0. These are the only
registers whose clock runs in idle, and the power measurement fails when any
other register's clock runs there.

Resets
~~~~~~

``rst_core_n`` and ``rst_fabric_n`` are active low. Each is asserted
asynchronously and released through a two-flop reset synchronizer in its own
domain. In ``test_mode`` the synchronizers are bypassed, so the reset pins reach
every flop directly.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - rst_core_n alone
     - 3 clk_core cycles
     - ring writer, blanking sequencer, moment loop, fit, output formatter, core
       status
     - register file and weight table, stimulus pipeline, SRAM contents
   * - rst_fabric_n alone
     - 16 clk_fabric cycles
     - AXI slave, control registers and weight table (to their defaults)
     - the whole core, which goes on processing
   * - both
     - 16 clk_fabric cycles
     - both of the above
     - stimulus pipeline, SRAM contents

A core reset alone restarts every channel (first frame rule above), drops the
readout until the next ``rd_first`` and holds ``rd_ready`` and ``out_valid``
low while it is asserted and until its synchronizer releases. The AXI slave goes
on serving, and core status fields read as their reset values.

A fabric reset alone must never change a weight under a running fit. Its
assertion is first synchronized into the core, which switches every sample that
it issues from then on to the unfitted form. The register file is cleared to its
defaults on a ``clk_fabric`` edge only after the core reports that it is in
bypass and that no fitted sample is left ahead of the weight capture. This takes
at most about 12 core cycles, and the minimum reset length of 16 fabric cycles
covers it with margin. The AXI handshake flops are reset asynchronously, so the
slave accepts nothing while the reset is asserted and until its synchronizer
releases. After the release, the core leaves bypass at the first frame boundary
of the moment loop and then uses the default weights and enables.

A core reset clears the core's side of a fabric reset, so the core enters
bypass only for a fabric reset that is still asserted when the core's reset
synchronizer releases.

The stimulus pipeline has no reset, so a core reset never cuts a pattern in
flight. Its valid flops are unknown for three core cycles after power-up.

Modes
~~~~~

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - clocks
     - scan_en, test_mode
   * - func
     - 8.138 ns and 16.276 ns
     - 0, 0
   * - shift
     - both 40 ns (25 MHz)
     - 1, 1

Every flop is a scan flop. Eight chains are stitched by location after
placement: chains 0 to 5 hold ``clk_core`` flops and chains 6 and 7
``clk_fabric`` flops, so no chain mixes the clocks. Clock gates are
``sg13g2_slgcp_1`` behind the wrapper ``arf_clock_gate``, with the test enable
tied to ``scan_en``.

A tester switches ``scan_en`` between shift and capture, so its network is a
planned buffer tree with a known settle time. It is built at its own step of the
clock stage, after the clock gates are copied (each copy adds a test enable
load) and before the clock tree. The loads, about 8,100 scan flop and clock gate
pins, are grouped by location into nets of at most seven, and groups of
buffers are grouped again in the same way, up to a trunk from the east-edge pin.
No net carries more than 0.2 pF of estimated load, two thirds of the library's
limit of 0.3 pF, which leaves the closing repair's margin of 20% and about 10%
for routed detours. The seventh load leaves room for one antenna diode under the
fanout limit of 8. A tree buffer on a net longer than 250 um is at least buf_8,
whose larger gate keeps the net within the antenna rule. The tree has at most
12 levels from the pin to any load, and no later stage may add, resize or remove
any of its cells (check-scan-enable). ``test_mode`` has three loads and needs
no tree.

.. list-table:: Scan enable tree (run release-1.2, check-scan-enable)
   :header-rows: 1

   * - figure
     - value
   * - loads
     - 8,126 pins
   * - buffers
     - 1,372
   * - levels, pin to deepest load
     - 11
   * - cells added, resized or removed after the tree
     - 0
   * - worst slew, slow and fast corners
     - 0.602 ns, 0.378 ns
   * - latest arrival after a change on the pin, slow and fast corners
     - 3.525 ns, 1.740 ns

The test controller must allow 4.5 ns between a change on ``scan_en`` and the
next active clock edge, the slow-corner arrival with about 25% of margin.


Memories
--------

.. list-table:: Macros
   :header-rows: 1

   * - instance
     - macro
     - contents
   * - u_ring.u_bank_0 to u_bank_5
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - readout beats, slot s in bank s mod 6, word 64 (s div 6) + group
   * - u_moment_loop.u_store_even
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - per channel: M0 (bits 20:0), M2 (bits 48:21), zero above
   * - u_moment_loop.u_store_odd
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - per channel: M1 (23:0), M3 (54:24), R (59:55), zero above

An update reads the entering, center and leaving slots s, s - 15 and s - 31
(mod 48), which always lie in three different banks (m, m + 3 and m + 5 mod 6).
An extra emit cycle reads one slot. The writer writes a beat in any cycle in
which its bank is not read. Every SRAM input is registered, ``A_DLY`` is tied to
1, the BIST pins are tied inactive and the bit mask is all ones.

The 512x64 macro's clock-to-output is 6.42 to 6.60 ns at the slow corner, and
6.93 ns with the 5% derate, which leaves about 0.8 ns of the 8.138 ns period for
wire, skew, uncertainty and setup. Its 64 outputs are therefore captured by
flops placed within about 30 um of the pins, with no logic between. The 256x64
macro reads in 5.2 to 5.3 ns and follows the same rule.


Pipeline
--------

The moment loop closes on itself in one cycle. Inside the loop each moment is
held in carry-save form, a sum of 31 bits (``moment_sum_q``) and a carry
whose lowest bit is always zero, so that only its bits 30:1 are held
(``moment_carry_q``). Arithmetic modulo 2^31 is exact for
every moment, and narrower pairs would be sign-extended wrongly. The loop path
from these registers back to themselves is a source select (the registers, the
burst-start load, or zero), the carry-save recombination of up to 13 operands
for M3 (five levels of 3:2 compressors) and nothing else. The entering and
leaving sample terms are formed one stage earlier. The burst-start load enters
as a value with a zero carry from a load register beside the loop, filled from
the moment store ahead of the burst. The load register is filled when the
sequencer takes the burst, at least six cycles before its first update reaches
the loop, and the R = 0 and R = 31 decodes travel with the issue as registered
select bits. One resolve stage after the loop adds each sum and carry, and feeds both
the fit and the write-back to the moment store.

The budget of the loop at the slow corner is 8.138 ns less 0.25 ns of
uncertainty, about 0.49 ns of scan flop clock-to-output and 0.30 ns of setup,
leaving about 7.1 ns for derated logic. A carry-propagate loop needed about
7.35 ns, which is why the carry-save form is used.

The weights of the emitted offset are selected and registered beside each
multiplier, so the table's fan-out to the four multipliers has its own cycle.
The multipliers, alignment, sum, rounding and saturation are pipelined in
further stages, and the emit descriptor (sample, d, tick, flags) travels
alongside. The build uses ``FIT_MULTIPLIERS`` = 4, one multiplier per column.
With ``FIT_MULTIPLIERS`` = 2, which the requirements accept, each fit takes two
cycles and the sequencer issues every other cycle, at half the throughput. That
setting has its own unit testbench.


Floorplan
---------

The die is a rectangle of aspect 3:2, wide along north and south, sized for 54%
utilization with the macros counted. The macros stand in two columns flush with
the west and east core edges, and the central column is standard cells with the
stimulus bus down its middle.

.. list-table:: Macro columns, north to south
   :header-rows: 1

   * - row
     - west
     - east
     - pins face
   * - north edge
     - ring 0
     - ring 1
     - south (R0)
   * - band 1
     - ring writer, ring capture
     - ring capture
     -
   * - middle, upper
     - ring 2
     - ring 3
     - north (MX)
   * - middle, lower
     - moment even
     - moment odd
     - south (R0)
   * - band 2
     - moment loop, multipliers, product sum
     - weight select, control, output FIFO
     -
   * - south edge
     - ring 4
     - ring 5
     - north (MX)

The readout pins sit on the west edge of band 1, the cleaned stream, AXI and
test pins on the east edge of band 2. The stimulus bus pins occupy the center of
the north and south edges on Metal2, every output bit at the x of its input
bit, with the clock and reset pins beside them on the north edge. The bus's
three stages sit at the north edge, the die center and the south edge. Soft
blockages keep logic out of the bus channel, the channel mouths and the macro
corners. Each macro has a strip of rows along its pin edge for its capture and
input flops and the delay cells that its inputs need for hold.

Sizes are derived in the section Floorplan sizes of the integration notes, from
the cell area of the first synthesis. That synthesis gave about 41,000 cells,
and the placed design holds about 50,000, against the first estimate of 31,000,
so the planned size is corrected to that figure.


Power
-----

VDD and VSS use Metal1 rails, a core ring on Metal5 and TopMetal1, TopMetal1
vertical straps across the whole block (the block's supply pins), and Metal5
horizontal straps over each macro that join its Metal4 VDD, VDDARRAY and VSS
stripes. Signals use Metal1 to Metal5, and nothing is drawn on TopMetal2. The
static drop limit is 3% of the supply on each rail.

Spare cells
-----------

Clusters of spare cells stand over the standard-cell area, so that a change
found after tape-out can be made by rewiring them in metal, with every cell,
place and lower layer of the base unchanged. Every standard-cell site lies
within 200 um (Manhattan) of a cluster. The clusters sit on a staggered grid:
rows of clusters 180 um apart, clusters 360 um apart within a row, and every
other row shifted by 180 um, so that the diamonds of radius 180 um around them
tile the core. The 20 um left over covers the cluster's own extent. A cluster
that would fall into a macro halo or into the stimulus bus's column between its
pins is moved to the nearest free place, and a cluster is added wherever a site
would otherwise lie more than 190 um from one. The register file, the blanking
sequencer, the fit unit and the output formatter, where a change is most
likely, each get a cluster at the mean place of their cells where none lies
within 100 um.

The mix follows the design's own netlist. Its most used functions are nand2
(5,630 cells in release 1.1), a21oi (3,389), o21ai (3,164), inverters (3,207),
xnor2 and xor2 (3,554) and nor2 (2,755), with nand3, a22oi and buffers after
them. Every other function of the design can be built from two or three of
these, and the flops and clock gate are the design's own types, so a cluster
can take a small change of the next state or of an output on its own.

.. list-table:: Cells of one cluster
   :header-rows: 1

   * - cell
     - count
     - use
   * - sg13g2_sdfrbpq_1
     - 2
     - a register, the design's scan flop
   * - sg13g2_slgcp_1
     - 1
     - the flops' clock gate, the design's type
   * - sg13g2_nand2_1, sg13g2_a21oi_1, sg13g2_o21ai_1
     - 3, 2, 2
     - the most used functions
   * - sg13g2_nor2_1, sg13g2_xnor2_1, sg13g2_mux2_1
     - 2, 2, 1
     - logic, parity and selects
   * - sg13g2_nand3_1, sg13g2_a22oi_1
     - 1, 1
     - wider gates
   * - sg13g2_inv_1, sg13g2_buf_2
     - 2, 2
     - inversion and repeaters
   * - sg13g2_antennanp
     - 2
     - antenna diodes for rerouted nets
   * - sg13g2_tielo
     - 6
     - the tie of every spare input, at most eight inputs on each
   * - sg13g2_tiehi
     - 1
     - a high level for an ECO, output open

A cluster holds 30 cells, 388 um2 of cell area, in three rows of at most 36 um.
Every spare input is tied low through a tie cell of its own cluster, never to a
rail, so that an ECO frees it in metal. No spare output drives a net, except the
clock gate's, which clocks the cluster's two flops.

A flop taken by an ECO needs a clock, a reset and a scan enable. The cluster's
clock gate hangs on a leaf of the branch that most of its 16 nearest registers
share, below their unit gate or on the free branch, with its enable and test
enable tied low, and clocks the cluster's flops. At least six clusters stand on
the free core branch, those with the most free registers near them, for
changes to logic that must run in idle. The flops' scan enable pins
are loads of the scan enable tree, and their reset pins are loads of their
domain's reset network. An ECO that takes a flop joins the gate's enable to the
enable it needs, or to the cluster's tie-high, and the flop's data to its new
logic. The cost is one gate clock pin on a clock leaf per cluster, whose gated output
never toggles while the enable is low, and two scan enable and reset loads per
cluster. The spare flops clock nothing that is timed, so the tree's skew and
balance figures leave them out.

Spares are inserted after the scan stitch and before legalization, placed
fixed, so that the legalizer places the logic around them, the floorplan's
utilization is read without them, and neither the tie repair nor the stitch sees
them. Their names say what they are (``spare_c07_nand2_1`` is the second nand2
of cluster 7), and the spare gates, ties and diodes are ``dont_touch``. The
flops and the clock gate are left free, since the clock tree builder and the
repair of the scan enable and reset nets stop on a ``dont_touch`` load; they
drive nothing that repair or timing sees. check-spares holds the final database
to this plan.


Saturation status
-----------------

STATUS bit 11, SATURATED, shows that the cleaned stream handed over a clipped
sample since software last cleared it, and ID reads 0x41524632 (interface
specification, section Registers). It follows the pattern of LAGGING and
MASK_LOST. A clear request register on ``clk_fabric`` in the register file
takes a write of 1 to STATUS bit 11 (``status_clear`` and write data bit 11)
for one fabric cycle. On ``clk_core``, an edge register in the output
formatter samples the request, and the flag's next state is a handed-over
saturated beat (``out_valid``, ``out_ready`` and ``out_data[63]``) or the held
flag without a new request (request high, edge register low). Both core
registers are reset by the core reset, the request register by the fabric
reset. The cleaned stream is the same with or without the flag.

History. This function is revision 2 of the block. Release 1.3 made it from
release 1.2's database in metal alone, on the spare cells, with a patch to
the RTL and a hand-written change list; that ECO build stays at commit
396117a, where release 1.3 is rebuilt. From release 2.0 the function is part
of the RTL, and releases 1.0 to 1.2 (revision 1) read 0x41524631 at ID and 0
at bit 11. The ECO stage and its rehearsal stay in the flow for changes after
tape-out.


RTL freeze
----------

The RTL is frozen at commit 459b16b. From then on, a change to the RTL needs
a reason from a report, a review finding or a failing test, and the commit
that makes the change gives that reason. The frozen RTL gave a die of
2,295.51 x 1,530.34 um (3,512,915 um2) at 54% starting utilization and an
aspect of 3:2, and that outline is the limit on the die area. The review
findings R1, R3 and R7 (design review) removed registers after the freeze, so
the release is slightly smaller. From release 1.0 on, the floorplan keeps
release 1.0's outline, so that a later release's abstract drops in for it. The
sizes are below (synthesis and floorplan of run release-1.1).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells after synthesis
     - 662,944 um2 in 41,318 cells
   * - standard cells at the floorplan
     - 724,624 um2 in 35,959 cells, scan flops mapped and ABC buffers removed
   * - macros
     - 1,086,975 um2, six 512x64 and two 256x64 SRAMs
   * - core
     - 2,253.12 x 1,485.54 um
   * - die
     - 2,293.85 x 1,529.23 um (3,507,817 um2)
