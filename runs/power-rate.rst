power-rate: release 1.3 at the operating rate, in idle and at peak
==================================================================

One ``make power-rate`` at commit 6a1ae6c, with ``POWER_SIGNOFF`` at the
sign-off folder of revision 2 from run release-1.3 and ``build/rev2`` at that
run's revision 2, into an empty output folder at eight threads. It took 13
minutes: 2.5 to build the two gate-level simulators, 1 for the three runs
side by side, 8 for the 25 windows in the power engine six at a time, and the
rest for the tables. A development run of the same scripts gave the same
figures to the last digit. The layout is release 1.3's (runs/release-1.3.png),
and every window's full tables are in build/power-rate/tables; the tables
below are taken from them.

The measurement bench (tests/power/arf_power_tb.sv) drives revision 2's final
netlist in zero-delay simulation, with one cadence a run. Its beats, strobes,
stimulus patterns and STATUS reads follow the plan of the analysis. It keeps
the default weight table and never writes WEIGHT, sets CTRL to FIT_EN and
BLANK_EN, and programs a blank length of 8 in every region. Both runs ended in
BENCH PASS, with exactly 4,096 beats in each measured frame, every channel and
tick once, no fitted beat at d = -16, every response OKAY and BYPASS, FRAMING
and MASK_LOST at 0 in every STATUS read. LAGGING reads 1 in the final read
after the idle ticks, as the specification gives for a readout that has
stopped. The locked testbench's workload ran through the same harness as
``arf_power_locked`` and ended in BENCH PASS.

Activity is each net's toggle count and time at 1 over each window, counted
inside the simulation by a probe on every net of the netlist and kept per
window, with no waveform file. The SRAM clock energy is counted from the
enable state at every rising ``A_CLK`` of each macro, times that state's energy
in the typical Liberty view. Each window's power comes from OpenROAD's power
engine with the sign-off's database, typical parasitics, views and port loads,
and the clock group from the functional mode's clock network.

Trust checks
------------

Every window annotated all 177,622 pins from the simulation. Through this
harness the locked workload gives the sign-off's groups:

.. list-table::
   :header-rows: 1

   * - group
     - harness (mW)
     - sign-off (mW)
     - difference
   * - clock
     - 12.930
     - 12.930
     - -0.001%
   * - sequential
     - 14.531
     - 14.531
     - +0.001%
   * - combinational
     - 8.790
     - 8.789
     - +0.010%
   * - macro, engine
     - 6.485
     - 6.485
     - 0.000%

In both idle windows no gated leaf net without a toggle draws switching power.
The traced clock network is cell for cell the engine's clock group (3,178
cells). The phases of each measured frame add up to 0.53 to 0.54% less energy
than the whole frame, within the script's 1%. The difference lies in the
sequential group (-2.5% over the phases), whose state-dependent energies the
engine weights by products of duties, so that a window's figure is not linear
in its activity.

What was not checked: unknown values are not seen by the two-state simulator,
so the bench's X checks act only in a four-state simulator, and none ran on
the netlist. Glitches are not counted, as in the sign-off.

Windows
-------

The corrected total replaces the engine's SRAM clock energy by the own count.
The measured frames are frames 3 and 4 after the core reset (the first full
windows come at tick 30). Peak is the processing phase of a frame, from the
acceptance of the beat that lets its first burst run to its last output beat
(4,609 cycles). Idle is two ticks after the readout stopped and the pipeline
drained. Powers in mW.

.. list-table::
   :header-rows: 1

   * - window
     - length
     - engine total
     - corrected total
     - clock
     - sequential
     - combinational
     - macro, engine
     - macro, own count
     - leakage
   * - back-to-back (locked workload)
     - 318.4 us
     - 42.736
     - 55.634
     - 12.930
     - 14.531
     - 8.790
     - 6.485
     - 19.384
     - 0.015
   * - operating rate, burst cadence
     - 2 frames
     - 14.906
     - 16.704
     - 10.374
     - 3.535
     - 0.902
     - 0.095
     - 1.894
     - 0.015
   * - operating rate, spread cadence
     - 2 frames
     - 14.967
     - 16.765
     - 10.375
     - 3.542
     - 0.954
     - 0.095
     - 1.894
     - 0.015
   * - peak, burst, frame 3
     - 37.5 us
     - 49.878
     - 63.584
     - 13.641
     - 17.261
     - 9.513
     - 9.463
     - 23.169
     - 0.015
   * - peak, burst, frame 4
     - 37.5 us
     - 49.935
     - 63.641
     - 13.641
     - 17.284
     - 9.544
     - 9.465
     - 23.171
     - 0.015
   * - peak, spread, frame 3
     - 37.5 us
     - 49.792
     - 63.455
     - 13.639
     - 17.236
     - 9.524
     - 9.393
     - 23.055
     - 0.015
   * - peak, spread, frame 4
     - 37.5 us
     - 49.848
     - 63.511
     - 13.639
     - 17.259
     - 9.554
     - 9.395
     - 23.058
     - 0.015
   * - idle (either run)
     - 2 ticks
     - 12.665
     - 12.665
     - 10.104
     - 2.411
     - 0.146
     - 0.003
     - 0.003
     - 0.015

SRAM clock energy
-----------------

The kit's view gives the clock pin of a 512x64 macro 0 pJ with ``A_MEN``,
``A_WEN`` and ``A_REN`` low, 68.90 pJ for a read and 80.02 pJ for a write, and
49.63 and 63.44 pJ for the 256x64 store. The engine multiplies the duties of
the three pins, so a read is weighted by about the square of the read duty.
Every macro access in these runs was a plain read (101) or write (110).

.. list-table::
   :header-rows: 1

   * - window
     - ring reads
     - ring writes
     - store reads
     - store writes
     - own count (mW)
     - engine (mW)
   * - back-to-back
     - 74,240
     - 7,168
     - 3,652
     - 3,584
     - 19.147
     - 6.249
   * - one frame at the operating rate
     - 11,536
     - 1,024
     - 512
     - 512
     - 1.869
     - 0.071
   * - peak, burst, frame 4
     - 11,536
     - 127
     - 512
     - 512
     - 23.004
     - 9.298
   * - idle
     - 0
     - 0
     - 0
     - 0
     - 0.000
     - 0.000

With the own count, release 1.3 draws 55.63 mW on the locked workload, not
42.74 mW. The release 1.1 budget of 44.0 mW is missed by 11.6 mW, and the
clock budget of 14.0 mW is met at 12.93 mW.

The difference to add to each copy in ``power.macro_mw`` is, for each master,
the own count less the engine's clock-pin figure on the locked workload,
divided by its copies: (17.864 - 6.123) / 6 = 1.957 mW for the 512x64 masters
and (1.283 - 0.126) / 2 = 0.579 mW for the 256x64 masters. The engine's
clock-pin figure is the macro's power less its power with the ``A_CLK``
activity set to zero, so each macro's other pins and leakage stay the
engine's. With these figures (signoff/arf_rev2_power.toml), ``signoff run
... --only power,ir`` gives:

.. code-block:: text

   PASS  power        4 of 4 items passed, 145 s
   PASS  ir           2 of 2 items passed, 251 s
   figures: power_mw=55.635
   drop/VSS 0.15292 % (at most 3), 1.83 mV at _46479_ (816.805, 945.252)
   drop/VDD 0.09225 % (at most 3), 1.11 mV at clkbuf_6_22__f_clk_core (474.48, 887.792)

The drop is the same as at 42.74 mW to the last digit. Both worst nodes are
standard cells in the central column, and each macro draws its current through
its own Metal5 straps onto the TopMetal1 straps above it, so the added macro
current does not pass the worst nodes' paths.

Frames
------

Energy a frame (61,440 core cycles, 500 us) by phase, corrected. In the burst
cadence the writer phase is the 900 cycles in which the beats arrive outside
processing, and in the spread cadence it fills all but 885 cycles.

.. list-table::
   :header-rows: 1

   * - cadence
     - writer (nJ)
     - processing (nJ)
     - idle (nJ)
     - whole frame (nJ)
     - frame average (mW)
   * - burst
     - 208
     - 2,385
     - 5,762
     - 8,401
     - 16.70
   * - spread
     - 5,912
     - 2,380
     - 94
     - 8,431
     - 16.77

Idle power is 69% of a frame's energy in the burst cadence. The processing
phase, 7.5% of the time, takes 28%.

Units
-----

Each top-level unit holds its registers and gate-enable logic, and every
other cell that drives them, through buffers and logic. Clock tree cells, the
spare cells and the tie cells are apart. The macro column is the engine's.
908 cells (0.013 mW in idle) drive several units and go to the one with the
most pins, and no cell stays unassigned. Powers in mW.

.. list-table::
   :header-rows: 1

   * - unit
     - back-to-back
     - rate, burst
     - rate, spread
     - peak, burst
     - idle
   * - u_ring
     - 10.246
     - 0.924
     - 0.991
     - 13.215
     - 0.557
   * - u_moment_loop
     - 9.337
     - 1.347
     - 1.347
     - 10.843
     - 0.566
   * - u_fit
     - 6.445
     - 0.633
     - 0.633
     - 7.768
     - 0.023
   * - u_out_fmt
     - 2.193
     - 0.312
     - 0.312
     - 3.029
     - 0.095
   * - u_blank_seq
     - 0.792
     - 0.749
     - 0.749
     - 0.771
     - 0.752
   * - u_ring_writer
     - 0.502
     - 0.324
     - 0.317
     - 0.365
     - 0.330
   * - u_axil_regs
     - 0.056
     - 0.054
     - 0.054
     - 0.055
     - 0.054
   * - u_stim_pipe, reset synchronizers
     - 0.049
     - 0.044
     - 0.044
     - 0.047
     - 0.042
   * - clock tree
     - 12.930
     - 10.374
     - 10.375
     - 13.641
     - 10.104
   * - spare cells
     - 0.139
     - 0.139
     - 0.139
     - 0.139
     - 0.139
   * - tie cells, ports, physical
     - 0.047
     - 0.006
     - 0.006
     - 0.062
     - 0.001
   * - total
     - 42.736
     - 14.906
     - 14.967
     - 49.935
     - 12.665

Clock network
-------------

The core tree is 627 root and trunk cells (109 of them dummy loads) that feed
509 gate copies, 229 ungated leaf buffers and the SRAM chains. No gate copy
feeds another, and each drives one to four leaf buffers. The SRAM clock pins
are ungated, on eight chains of 5 to 10 buf_8 cells from one root buffer. The
fabric tree enters through eight delay buffers. Powers in mW.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - back-to-back
     - rate, burst
     - peak, burst
     - idle
   * - clk_core root buffers and trunk
     - 627
     - 6.005
     - 6.005
     - 6.005
     - 6.005
   * - clk_core gate copies
     - 509
     - 1.688
     - 1.010
     - 1.873
     - 0.939
   * - clk_core leaf buffers below gates
     - 927
     - 2.075
     - 0.198
     - 2.603
     - 0.000
   * - clk_core ungated leaf buffers
     - 229
     - 1.258
     - 1.258
     - 1.258
     - 1.258
   * - clk_core SRAM clock chains
     - 47
     - 0.819
     - 0.819
     - 0.819
     - 0.819
   * - clk_fabric root buffers and trunk
     - 205
     - 0.766
     - 0.766
     - 0.766
     - 0.766
   * - clk_fabric gate copies
     - 271
     - 0.248
     - 0.248
     - 0.248
     - 0.248
   * - clk_fabric leaf buffers below gates
     - 348
     - 0.001
     - 0.000
     - 0.000
     - 0.000
   * - clk_fabric ungated leaf buffers
     - 15
     - 0.069
     - 0.069
     - 0.069
     - 0.069
   * - total
     - 3,178
     - 12.930
     - 10.374
     - 13.641
     - 10.104

The 77 unused spare gates' clock pins (0.136 mW) are in the spare row, not
here.

Registers whose clock runs in idle
----------------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - clock running
     - gate copies running
     - largest groups
   * - u_blank_seq
     - 1,265
     - 176
     - 4 of 97
     - counter_q (96), real_tick_q (16), cycle_q (12)
   * - u_moment_loop
     - 1,317
     - 107
     - 0 of 131
     - sequencer stage and pacing registers, emit_q, writeback_q
   * - u_ring
     - 927
     - 105
     - 0 of 54
     - sample_q (48), select_bank_q (27), select_lane_q (6)
   * - u_ring_writer
     - 193
     - 63
     - 0 of 10
     - port_tick_q (16), framing_count_q (16), group_q (6)
   * - u_axil_regs
     - 1,341
     - 18
     - 2 of 272
     - synchronizers and the read channel
   * - u_out_fmt
     - 978
     - 18
     - 0 of 125
     - read and write pointers, owed and count
   * - u_fit
     - 779
     - 4
     - 0 of 79
     - valid_q
   * - other
     - 548
     - 10
     - 0 of 12
     - reset synchronizers, u_stim_pipe, one spare flop
   * - total
     - 7,348
     - 501
     - 6 of 780
     -

All eight SRAM clock pins run in idle. The 501 registers whose clock runs
draw 2.40 mW of the 2.41 mW sequential power in idle.

Causes, ranked
--------------

Idle power is 12.665 mW, so 2% is 0.25 mW. Each group of cells above that,
and the SRAM accesses that the result does not use, ranked by the estimated
saving in frame-average power (burst cadence, 16.70 mW). Savings are
estimates from these tables, not measured.

.. list-table::
   :header-rows: 1

   * - rank
     - cause and what keeps it running
     - what would stop it
     - estimated saving
     - estimated cost
   * - 1
     - The core clock's root and trunk, 6.005 mW in every window (47% of
       idle). Every gate copy sits at a leaf, so nothing above the 509
       copies is ever gated, and the trunk toggles the copies' clock pins
       (0.94 mW more) in every cycle.
     - A gate higher up the tree: one gate for each of u_fit,
       u_moment_loop and u_out_fmt at the trunk, enabled one cycle before
       the first burst of a frame until the last output beat. Their 335
       gate copies are two thirds of the trunk's gated sinks, and they idle
       92% of a frame.
     - about 4.5 mW in idle and 4.2 mW frame average, by the share of gate
       copies; nothing at peak
     - three gates and about 20 cells of enable logic. One gate more in
       those branches' insertion delay, which the tree must balance against
       the ungated branches. The enable must be known a cycle ahead, from
       the writer's group count.
   * - 2
     - 501 registers whose clock runs in idle, 465 of them on ungated
       leaves, 2.40 mW (19%), and the 229 ungated leaf buffers, 1.26 mW (10%). Counters and pipeline registers that
       load in every cycle: the blanking counters (u_blank_seq.counter_q,
       0.50 mW) change only at ticks, and the ring's read pipeline
       (sample_q and select_bank_q, 0.40 mW) only on reads.
     - Enables in the RTL that synthesis turns into gate copies: the tick
       for the blanking counters, the read valid for the ring's pipeline,
       the burst state for the sequencer's stage registers. The tick timers
       must still count every cycle.
     - about 3.0 mW in idle and frame average, leaving about 0.3 mW for the
       timers and synchronizers
     - about 15 gate copies and 60 cells of enable logic, about 600 um2.
       The enables come from local state and have a whole cycle.
   * - 3
     - Ring reads that the result does not use: 8,652 of the 11,536 reads
       of a frame. The four bursts of a group (channels 4g to 4g + 3) read
       the same words, and each keeps one 16-bit lane of the 64 bits.
     - Reading each word once for the group: four-lane bursts that update
       the group's four channels together, or a 48-word buffer that keeps
       the group's words for its next three bursts.
     - 1.19 mW frame average, about 16 mW at peak and 12 mW back-to-back;
       nothing in idle
     - four-lane bursts: about three more moment-loop datapaths, some
       25,000 cells. A buffer: 3,072 scan flops, about 0.2 mm2, with its
       own clock power while it loads.
   * - 4
     - The fabric tree, 1.083 mW in every window (8.6% of idle): 0.766 mW
       root and trunk and 0.248 mW in 271 gate copies, for a register file
       that is idle between register accesses.
     - A gate at the fabric root woken by an AXI valid, with the
       synchronizers of the core's status on a branch of their own.
     - about 0.9 mW in idle and frame average
     - one gate and about 10 cells. A write or read is taken one cycle
       later.
   * - 5
     - The SRAM clock chains, 0.819 mW in every window (6.5% of idle): 47
       buf_8 cells that clock the eight macros in every cycle, although a
       macro draws nothing on a cycle with its enables low.
     - A gate copy on each macro's clock, enabled by the request that the
       wrapper registers into ``A_MEN``.
     - about 0.8 mW in idle and frame average
     - eight gates. The macro clock comes one gate later, so the 512-word
       read path and hold at the SRAM inputs must be balanced again.
   * - 6
     - The clock pins of the 174 core gate copies outside rank 1, about
       0.32 mW in idle (2.5%). Synthesis gives each enable a copy at each
       leaf cluster.
     - Fewer copies with a gated subtree below each, a tree built
       otherwise.
     - about 0.3 mW in idle and frame average
     - a tree built again, with its skew and hold to be met again.

Below 2%: the 77 unused spare gates' clock pins (0.136 mW, 1.1%), which the
ECO plan keeps on clocked leaves, and leakage (0.015 mW).

Floor
-----

What no change short of a different function removes, a frame at the
operating rate:

.. list-table::
   :header-rows: 1

   * - part
     - energy a frame
     - frame average
   * - the 1,024 ring writes
     - 82 nJ
     - 0.16 mW
   * - one read of each word a group needs, 45 a group as measured
     - 199 nJ
     - 0.40 mW
   * - the moment store's 512 reads and 512 writes
     - 58 nJ
     - 0.12 mW
   * - the moment loop, fit and output logic of 4,096 updates, with their
       gated clock (peak less idle, without the SRAMs)
     - 1,040 nJ
     - 2.08 mW
   * - tick timers, synchronizers and one clock root
     - 150 nJ
     - about 0.3 mW
   * - leakage
     - 8 nJ
     - 0.015 mW
   * - floor
     - about 1,540 nJ
     - about 3.1 mW

The same floor in idle is about 0.3 mW. Against the 16.70 mW measured, the
six ranked causes account for about 10 mW of the 13.6 mW above the floor.
The rest is the datapath's own power between bursts and the clock's load on
the gated leaves during processing.
