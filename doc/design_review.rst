Design review
=============

The plan was reviewed before any design work by readers who had no part in it
and had only the requirements and the plan. Each row gives the failing case
that was shown, its severity, the fix now in the specification, and the test or
run that covers it. A second reading of the plan, also against the
requirements alone, added the rows marked S, and readings of the routed
design at RTL freeze and at releases 1.0 and 1.1 added the rows marked R. The
plan of release 1.2 (spare cells, a planned scan enable tree and a rehearsed
metal-only ECO) was read against the flow and the sign-off before it was
built, which added the rows marked P. The plan of revision 2 (STATUS.SATURATED
and the ID, in metal alone on release 1.2) was read the same way and added the
rows marked E, and a reading of release 1.2 added R13 and R14. The plan of the
power analysis at the operating rate was read before it was built, which added
the rows marked W, and a reading of release 1.3 added R15 to R17. The plan of
revision 3 (the power cut at its causes on all layers) was read against the
requirements, the specification, the power record and the RTL before it was
built, which added the rows marked V, and R18 corrects the power record. Bench
runs are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR1
     - Two fit multipliers halve throughput. A 16-sample burst takes 32
       cycles, and the loop overwrites the moments while a fit is in its
       second cycle. Choosing the count by cell total picks 2 above about
       32,000 cells.
     - high
     - Built and signed off with 4. The setting 2 is kept, with the
       sequencer issuing every other cycle, and has its own unit testbench.
     - ``test=workload`` (burst figure 1.0), unit bench ``fit_two`` in
       tests/unit (0.5 a cycle, bit-exact)
   * - DR2
     - An output FIFO as deep as the pipeline leaves a bubble, because the
       first credit returns a cycle late (12 samples in 13 cycles).
     - high
     - FIFO depth is the pipeline length plus the credit return latency plus
       the output register.
     - ``test=workload``, assertion that ``out_valid`` never drops inside a
       burst while ``out_ready`` is high
   * - DR3
     - Channel state in SRAM survives reset. From all-ones contents channel 0
       reads R = 31 and emits sample 0 at d = 0 from garbage moments.
     - high
     - The first frame after a core reset ignores every stored word and
       starts each channel from R = 0, A = 15.
     - gate simulation from random and all-ones starts, ``test=core_reset``
   * - DR4
     - The moment loop misses one cycle in carry-propagate form (7.35 ns of
       derated logic against 7.1 ns), and the burst-start load came from
       capture flops up to 1.2 mm away.
     - high
     - Carry-save loop, load register beside the loop filled a cycle early
       with the R flags registered, resolve stage outside the loop.
     - place-2 in runs/ (loop slack +3.43 ns placed), ``make check-loop``
       after routing
   * - DR5
     - Carry-save pairs held at their moment's own width are sign-extended
       wrongly (M0 = -3 as 21-bit sum and carry feeds M1' as +2,097,149).
     - medium
     - Every sum and carry is held at 31 bits, cut to 21, 24 and 28 bits only
       after the resolve stage.
     - ``test=workload`` with full-scale random samples against the model
   * - DR6
     - Close strobes send samples out of tick order (99, 102, 103, 100, 101,
       104).
     - high
     - Every blanked sample is emitted when it enters, with all earlier
       samples not yet emitted, and A = 15 after each blanked entry.
     - ``test=close_strobes``, per-channel order assertion
   * - DR7
     - A core reset cleared the stimulus pipeline and cut a pattern in flight.
     - high
     - The stimulus pipeline has no reset.
     - ``test=core_reset``, ``test=stim_bus``
   * - DR8
     - The throughput figure was undefined, since a back-to-back stream gives
       a frame period of about 4,930 cycles.
     - medium
     - The figure is defined per burst on the workload run without blanking,
       and the frame period is stated.
     - ``test=workload``
   * - DR9
     - A frame slot taken as frame mod 3 of the 16-bit tick index is wrong at
       the wrap, because 4,096 frames are not a multiple of three.
     - medium
     - Writer and loop keep their own slot counters running 0, 1, 2.
     - unit bench ``ring_writer_wrap`` in tests/unit (65,589 ticks)
   * - DR10
     - Zero samples from a framing error were fitted as data, and a 65th beat
       shifted channels by one group.
     - medium
     - Zero-filled samples are blanked in the tick's mask, and a beat after
       group 63 without ``rd_first`` drops beats until the next ``rd_first``.
     - ``test=framing``
   * - DR11
     - Under long output backpressure the writer falls behind real time and
       a strobe blanks the wrong ticks.
     - medium
     - Superseded by S1: strobes are placed against a real-time tick and
       queued per tick, and the lag is reported.
     - ``test=backpressure``
   * - DR12
     - A weight row needs four writes, so fits between them mix tables, and a
       fabric reset in mid-burst swapped the table.
     - medium
     - Table writes only while TABLE_OPEN, else SLVERR. A fabric reset
       switches the core to unfitted output before the table is cleared (S2).
     - ``test=axi``, ``test=fabric_reset``
   * - DR13
     - The fit unit, table, AXI and FIFO all in band 2 east reach 70 to 87%
       density.
     - medium
     - Multipliers and product sum sit beside the moment loop, and band
       heights follow each band's cell area.
     - place-2 in runs/ (placement picture), congestion at global routing
   * - DR14
     - Two clock trees from opposite edges differ by 1 to 1.5 ns and fail
       hold on about 250 fabric-to-core endpoints.
     - medium
     - Clock pins side by side on the north edge, fabric tree balanced to
       the core tree within 150 ps.
     - ``make check-clock-trees``, hold at both corners in the sign-off run
   * - DR15
     - SRAM input hold binds at the slow corner (A_DIN 1.03 ns, A_ADDR
       0.89 ns against about 0.34 ns of clock-to-output).
     - medium
     - Delay cells are budgeted in each macro strip, and hold is repaired with
       the SRAM views at both corners.
     - hold slack at both corners in the sign-off run
   * - S1
     - Strobes blank the wrong samples when the writer lags. With the
       detector taking one beat in ten, tick 2 of a frame starts at cycle
       40,960 instead of 11,520, a strobe at cycle 40,000 that belongs to
       tick 10 lands on tick 2, and no single wait exceeds 3,840 cycles, so
       a status bit on one wait stays clear.
     - high
     - Strobes are placed against a real-time tick counted in 3,840-cycle
       steps and realigned when the writer is ahead. Masks are queued per
       tick (16 entries), and LAGGING and MASK_LOST come from the
       accumulated lag.
     - ``test=backpressure``
   * - S2
     - An asynchronous fabric reset changes the weights under a running fit.
       The weight flops go to their defaults at different times, and the
       core's weight select captures a mix. Zero-delay simulation and
       recovery checks do not show it.
     - high
     - The weight and control registers have no asynchronous reset. The
       reset is synchronized into the core first, which switches to unfitted
       output, and the register file is cleared on a fabric clock edge only
       once the core acknowledges. The minimum fabric reset is 16 fabric
       cycles.
     - ``test=fabric_reset``, ``test=both_resets``
   * - S3
     - The output beat had no way to flag an unfitted sample, so a fabric
       reset's pass-through samples would be taken either as blanked or as
       cleaned.
     - medium
     - The offset code d = -16 marks an unfitted sample, with the raw sample
       in bits 15:0, for fabric reset bypass and for disabled fitting.
     - ``test=fabric_reset``, ``test=fit_disable``
   * - R1
     - The ahead count A was read from the odd moment word, carried through
       eight pipeline stages and written back, but only an assertion read it.
       It always equals max(0, 15 - R), so its 4 bits a channel and 36 flops
       served no function.
     - medium
     - A is removed from the model, the RTL and the word layout. Bits 63:60
       of the odd word are reserved and written as zero.
     - every bench run, gate simulation and the mutant draw, in the sign-off
       run of the closing run
   * - R2
     - From a random power-up state, RTL assertions fired in the 40 cycles
       that ``test=both_resets`` clocks before its first reset, judging a
       state that reset had not yet set.
     - low
     - Every RTL assertion is disabled until the first reset of its domain
       has acted (a simulation-only flag beside the assertions).
     - ``make unit`` (``test=both_resets`` from random initial values, three
       seeds), which fails on the RTL of the freeze commit
   * - R3a
     - The blanking cycle count was reset, but it is cleared in every cycle
       while no tick is defined and read only once one is, so its reset
       never changed an output.
     - medium
     - The reset is removed.
     - proof resets_cycle_count (``make proofs``)
   * - R3b
     - The next-frame flag in the equality term of a staged burst's
       readiness never changed it, because the writer can't pass tick 1 of
       frame f + 1 while the last burst of frame f runs.
     - medium
     - The term compares with zero. The proof asserts that readiness equals
       the full rule.
     - proof pacing_stage_ready
   * - R3c
     - The ring writer's pacing arm for a writer two frames ahead of the
       loop was never reached.
     - medium
     - The arm is removed, and the one-frame arm is the default.
     - proof pacing_writer_ahead
   * - R3d
     - The sequencer's prefetch flag changes no port. Without it the staged
       channel's state is read up to three times (identical data).
     - low
     - None: the flag saves moment-store reads. The sign-off benches see no
       port change, so its mutant survives there.
     - ``make unit`` (prefetch_reads: one read per burst, at its channel)
   * - R3e
     - The register file's clear request released one fabric cycle early
       shows at no port within the 16-cycle minimum fabric reset. It shows
       only for shorter fabric resets.
     - low
     - None: the stage belongs to a synchronizer on an asynchronous release
       and guards against metastability, which no simulation shows.
     - ``make unit`` (clear_release: defaults after a minimum fabric reset
       alone and overlapped by core resets, 374 cases)
   * - R3f
     - The ring's bank-5 hit with an emit read on bank 4 (a surviving
       mutant) was judged harmless by reading.
     - low
     - None: the comparator is needed. Under the bank rules the mutant never
       changes the sample of an enabled read stream.
     - proof pacing_ring_read
   * - R4
     - The run records gave slack figures but no path, so what limits the
       clock was not on record.
     - low
     - ``make worst-paths`` reports the worst setup path of each path group
       at the slow corner, with its clock arrivals and largest stages.
     - run record release-1.0
   * - R5
     - The README's figures came from an earlier commit's build, not from
       the head of main.
     - low
     - The figures come from one ``make signoff`` of a clean checkout.
     - run record release-1.0
   * - R6
     - The tester switches ``scan_en`` between shift and capture, but both
       modes hold it constant, so no check saw its network. Release 1.0 with
       ``scan_en`` free: one buffer at 0.33 pF against its limit of 0.30 pF,
       after the antenna diodes, and a worst slew of 2.10 ns at the slow
       corner (1,368 buffers in 19 levels).
     - medium
     - The ECO repairs slew and capacitance with 20% margin, which leaves
       room for the diodes added after it. ``check-scan-enable`` in ``make
       checks`` holds the network to the library's and the constraints'
       slew, capacitance and fanout limits at both corners with ``scan_en``
       free. It fails on release 1.0.
     - ``make checks`` (check-scan-enable), ``make check-cases``, run record
       release-1.1
   * - R7
     - The fit unit registered 48 bits that only ever hold a constant: the
       top bits of each product sum (ones from the Booth sign correction) and
       of its carry, four low carry bits of each column, and five low bits of
       the total carry and its top sum bit. Synthesis removed those flops, so
       the RTL comparison could not pair them and rested on random cycles for
       7 of 24,162 points.
     - low
     - The constants are folded into the RTL, each shown constant by a SAT
       proof, and the retimed entry is gone from the sign-off configuration.
       The floorplan keeps release 1.0's outline, which the smaller netlist
       would otherwise have moved.
     - sign-off rtl check (run record release-1.1)
   * - R8
     - runs/signoff.csv held route-6's setup slack, not the release's.
     - low
     - Renewed from the release 1.1 run.
     - run record release-1.1
   * - R9
     - Release 1.0's trees spent 25.0 of 54.9 mW. Each clock gate drove a
       tree of its own from wherever the gate was placed, and a gated net
       could span the die (``u_moment_loop.load_clk``: 104 registers over
       1.46 mm). 2,696 buf_16 drew 19.5 mW.
     - medium
     - Trees of buf_4 and buf_2, with larger drivers only where balance
       asks for them. Each gate is copied for each local group of its leaf
       buffers, so every register sits two small cells below the trunk, and
       balance pads are shared.
     - ``make tree-power``, run records tree-1, route-11 and release-1.1
   * - R10
     - The gate copies add loads to every gate enable and to ``scan_en``,
       and their names no longer match the path group of clock-gate enables.
     - low
     - ``repair_design`` runs after the copies, before the tree. The
       clock-gate path group also names the copies.
     - ``make worst-paths``, check-scan-enable
   * - R11
     - Release 1.1's ``scan_en`` reached 9,469 pins through 1,464 buffers in
       43 levels, built by repair and rebuffered at every later stage, and the
       integration notes called it static. A tester switches it between shift
       and capture, and the chip's test controller could not know how long the
       block needs after the change.
     - medium
     - A planned tree at its own step of the clock stage, after the gate
       copies and before the clock tree: nets of at most seven loads grouped
       by location, at most 0.2 pF of estimated load, at most 12 levels. Its
       latest arrival at the slow corner, with margin, is the settle time in
       the integration notes.
     - check-scan-enable (levels, latest arrival at both corners, additions
       by each later stage), ``make check-cases``
   * - R12
     - Release 1.1's database was built by one start at 8f3ab51 and continued
       at four later commits in the same folder, reusing stages by their
       stamps. A stale stamp, or a stage that reads an unstamped input, would
       carry an older result into the release.
     - low
     - A release database comes from one ``make signoff`` at the release
       commit into an empty build folder. A fix after that start means a new
       start, and the run record says so.
     - run records release-1.2-s1 and release-1.2
   * - P1
     - Spares fixed before global placement reach the tie-fanout repair,
       which gives each load a tie of its own, and the scan stitch, which
       stops on a spare flop whose clock traces to no port.
     - high
     - Spares are inserted after the stitch and fixed before legalization.
     - CI through global placement and the spare stage, check-spares
   * - P2
     - The clock stage copies every clock gate and joins each copy's test
       enable to ``scan_en``. A tree built before that overflows its leaves and
       is rebuffered.
     - high
     - The tree is built after the copies and before the clock tree.
     - check-scan-enable, with the count that later stages add
   * - P3
     - The closing ECO repairs slew and capacitance with 20% margins, and
       antenna diodes come later, so a tree built to the limits is rebuffered.
     - medium
     - The tree is sized to two thirds of the capacitance limit with wire
       estimates, and each net leaves room for one diode under the fanout
       limit. Each later stage's additions are reported.
     - check-scan-enable
   * - P4
     - A flop taken by a metal-only ECO needs a clock, a reset and a scan
       enable. With every leaf filled to the fanout limit, one more load needs
       a new buffer, which a metal-only change forbids, and an inverter-only
       rehearsal never shows it.
     - high
     - Each cluster's clock gate sits on a clock leaf with its enable tied
       low and clocks the spare flops, whose scan enable and reset pins are
       loads of their networks. check-spares checks the room, and the
       rehearsal clones a register with a spare flop.
     - check-spares, ECO rehearsal under sign-off
   * - P5
     - A rerouted ECO net can break the antenna rule, and the flow's only
       remedy adds diodes and removes fill, which a metal-only change forbids.
     - medium
     - Two spare diodes in every cluster. The ECO stage fixes antennas by
       layer changes or spare diodes and fails rather than add a cell or
       remove fill.
     - ECO rehearsal under sign-off (antennas, frozen)
   * - P6
     - Spares in the floorplan database would raise check-util's 54%, and an
       inverter pair on a net of the moment loop's control group (worst slack
       +0.297 ns) can fail setup.
     - low
     - Spares come after the floorplan, and the rehearsal's nets are chosen
       by slack.
     - check-util, rehearsal sign-off
   * - R13
     - Release 1.2's whole ``make signoff`` failed record alone, because
       runs/signoff.csv still held release 1.1's figures, and it was not
       repeated after the renewal. ``--release`` on the same database passed,
       but the whole run's extra DRC rules never ran against the renewed
       record.
     - low
     - runs/signoff.csv is renewed for both configurations from a
       development run whose inputs equal the release's, before the release
       start, so that the release's whole runs pass record too.
     - run records rev2-dev and release-1.3
   * - R14
     - Clock power rose by 1.15 mW from release 1.1 to 1.2, and only part of
       it was put down to the 79 spare clock gates.
     - low
     - Split from the sign-off power report by scripts/clock_power_split.py.
       The gates' clock pins load the leaves by 0.067 mW. The gates' own
       0.139 mW falls in the combinational group, since their outputs carry
       no clock. The other 1.08 mW comes from the core tree built again over
       the spare sinks: 64 buf_16 leaf drivers (2.08 mW) against less
       buffering at the levels above them.
     - run record release-1.3
   * - E1
     - The project's own checks fail on the revised database by
       construction. check-scan compares the traced chains with the base's
       chain file, check-spares requires every spare input on its cluster's
       tie-low and no spare output read, and check-util and
       check-scan-enable read stage databases that the ECO stage never
       writes.
     - high
     - The ECO stage writes revision 2's chain file. check-spares,
       check-scan and check-clock-trees read the change list, which holds a
       taken spare to its new connections and counts a taken register as
       timed and chained. check-util and the stages of check-scan-enable
       read the base, and every check of the final database runs on
       revision 2.
     - own checks on revision 2 in ``make signoff``, ``make check-cases``,
       ``make eco-cases``
   * - E2
     - The fabric-to-core clear link has no hold budget. The request and the
       edge register are spare flops behind spare gates on different trees,
       left out of the balance, and metal alone adds no delay cell. If the
       edge register's clock lags by more than clock-to-output plus wire less
       50 ps, it catches the request at the same edge and the flag is never
       cleared.
     - medium
     - Arrivals and slacks of every new link are read from the base with the
       change list applied in memory (eco/arrivals.tcl), and the clusters are
       chosen on them. The request's cluster is clocked later than the edge
       register's, and links short of hold take spare buffers and inverter
       pairs.
     - hold at both corners on revision 2, the bench's W1C checks
   * - E3
     - Vectors changed by the patch never reach the bench, which reads
       tests/cases/ from the checkout's root, design.json already holds the
       twelve runs that sign-off allows, and the bench's vector-format
       marker is the old ID's literal.
     - low
     - Revision 2 changes no vector and adds no run. The patch changes the
       expected ID and checks SATURATED inside the existing runs through the
       bench's own reads and writes, the marker unchanged.
     - bench on revision 2's RTL and netlists, mutants
   * - R15
     - No drawn mutant fell in revision 2's logic, and the twelve hand-made
       faults of the revision 2 bench's development are repeated by no
       script. A later edit of the bench's SATURATED checks could lose its
       grip on that logic unseen.
     - low
     - Carried to revision 3, where the logic joins rtl/ and with it the
       mutant draw. The twelve faults are scripted mutants
       (tests/mutants/saturated.toml), each of which the locked bench must
       catch, and the runner fails on a survivor. All twelve are caught, nine
       of them only by the axi run. No mutant of revision 3's draw falls in
       this logic either.
     - make saturated-mutants, in CI
   * - R16
     - The flag's nand3 in cluster c34 loads ``out_ready`` 275 um from the
       port and slows the out_in path group by 0.27 ns (+0.719 ns left).
       The 0.047 ns loss of shift setup slack from release 1.2 to 1.3 was
       not traced to a path.
     - low
     - None in metal: the slack is met, and a buffer would add a cell.
       Revision 3 places the flag's logic with the output register, and its
       shift paths are read again there.
     - release-1.3 slack and worst paths
   * - R17
     - The power engine weights each state-dependent energy of an SRAM pin
       by the product of the pins' duties, as if they were independent. The
       macro's clock energy depends on its enables alone (512x64: 0 pJ idle,
       68.9 pJ a read, 80.0 pJ a write), and ``A_MEN`` is exactly ``A_WEN``
       or ``A_REN``, so a read counts about the square of the read duty.
       Every published power figure since release 1.0 is low. On release
       1.3's workload the engine gives 6.25 mW of SRAM clock energy where
       the counted edges give 19.15 mW.
     - high
     - The SRAM clock energy is counted from the simulation (edges in each
       enable state times that state's Liberty energy) and stands in for the
       engine's. Release 1.3's power is 55.64 mW, not 42.74 mW, against the
       release 1.1 budget of 44.0 mW, which it misses. The drop at that power
       is still 0.15%.
     - run power-rate, signoff/arf_rev2_power.toml
   * - W1
     - Toggle counts without time at 1 leave every net at a duty of 0.5. The
       SRAM clock energy is 0 pJ with the enables low, so in idle each
       512x64 macro would be charged about 30 pJ a cycle, about 22 mW over
       the six ring banks, where the true figure is near 0.
     - high
     - Every net's toggle count and time at 1 are annotated. A window
       without time at 1 is refused.
     - run power-rate (every window), power-rate cases in CI
   * - W2
     - The engine's macro figure is low by the correlated enables (R17). At
       the operating rate a ring bank reads about 2,000 times a frame, and
       the engine gives about 0.07 mW of SRAM clock energy for the eight
       macros against 1.87 mW counted.
     - high
     - The macro group is counted from the simulation in every window, the
       sign-off workload included, beside the engine's figure, and release
       1.3's published power is corrected.
     - run power-rate, README and integration notes
   * - W3
     - The only trust check planned was the back-to-back total within 5%,
       on another bench at full activity. It can't see a name mismatch in
       the new bench's activity, W1 or W2, and 2 mW is the size of the
       causes being ranked.
     - high
     - Every window must annotate 95% of the pins, missed pins listed. The
       locked workload through the same harness must match the sign-off's
       clock, sequential and combinational groups within 1% each, and in
       idle no silent gated leaf net may draw switching power.
     - run power-rate (0.01% or closer on each group), power-rate cases in CI
   * - W4
     - A measurement bench that checks nothing measures whatever it runs:
       a refused table load (WEIGHT answers SLVERR unless TABLE_OPEN is 1),
       frames in bypass, framing slips, or a held scan enable.
     - high
     - The bench checks every response, the STATUS error flags each frame,
       exactly 4,096 beats a frame with every channel and tick once and no
       beat at d = -16, and the test pins. It keeps the default table and
       writes no WEIGHT.
     - tests/power/arf_power_tb.sv on the RTL in CI and on the final
       netlist in run power-rate
   * - W5
     - The flat netlist keeps unit names only on registers and clock gate
       copies, so a unit table can't be read from the engine's report.
     - medium
     - Each other cell goes to the unit of the registers or macros that it
       drives, through buffers and logic, each tie cell to the cell that it
       feeds, and the rest to a row of its own (0 cells).
     - scripts/power_breakdown.py and its test in CI
   * - V1
     - A fabric reset in idle is lost. The bypass and its acknowledge sit in
       the moment loop behind its unit gate, which is closed about 92% of a
       frame, and the register file returns to its defaults only on a
       ``clk_fabric`` edge, which a root gate woken by AXI valids alone
       never gives. A minimum fabric reset between frames would leave the
       loaded table and CTRL in force, and BYPASS would never show. The
       locked fabric_reset run asserts its reset mid-burst and passes with
       the fault.
     - high
     - The bypass, its acknowledge and the core status registers run on the
       free clock, below leaf gates that the fabric reset opens, and the
       fabric gate is open from a fabric reset until its clear request has
       released, and for every clear pulse to the core.
     - unit bench gated_equal (case fabric_reset_idle), the locked bench
   * - V2
     - A SATURATED clear is lost in idle. The flag and its clear edge
       register sit in the output formatter behind its unit gate, so a W1C
       after a frame's last beat raises the request for one fabric cycle
       while no core edge reaches the edge register, and the bit stays 1.
       The locked axi run checks bit 11 with the stream drained and fails.
     - high
     - Every STATUS flag and its clear edge register (FRAMING, LAGGING,
       MASK_LOST, SATURATED) runs on the free clock, below a leaf gate that
       the clear request opens.
     - the locked axi run, unit bench gated_equal (case w1c_idle)
   * - V3
     - Clocking the blanking counters at ticks alone drops strobes. A
       region's counter loads its blank length on a strobe hit in any
       cycle, and the captured strobe lasts one cycle, so a strobe in any of
       the other 3,839 cycles of a tick would be lost and the artifact
       fitted as data. Stage registers clocked only in a burst would strand
       the last burst's samples, and the unit gate would never close.
     - high
     - A register group is clocked in every cycle in which its next value
       can differ: a counter on a strobe hit for its region and on a tick
       while it counts, the pipelines until they have drained.
     - the locked blanking and close_strobes runs, unit bench gated_equal
       (case strobe_idle), the idle list of the power measurement
   * - V4
     - A word buffer for the ring reads that the result does not use breaks
       54% utilization on the frozen outline. Release 1.3 is at 54.12%, the
       floorplan check allows one point, and the headroom is about 29,000
       um2 (about 400 scan flops); a buffer of 0.2 to 0.3 mm2 gives 60 to 63%.
     - high
     - The buffer is not in revision 3. The unused reads stay, listed with
       their cost, and the 44.0 mW workload budget stays open with that
       cause. A ring that holds four ticks of one channel in a word, written
       with the macros' bit masks, is left for a later revision.
     - check-util, the README's open list
   * - V5
     - The plan restated the 0.30 ns core register skew target as standing,
       while it has been listed as missed since release 1.1 after four
       attempts (best 0.587 ns), and gates at the top of the tree add
       imbalance.
     - medium
     - The skew is reported against that target, which stays listed as
       missed, and timing closes with the gated tree's skew.
     - check-clock-trees, slack at both corners
   * - R18
     - The power record of release 1.3 says that the blanking counters
       change only at ticks. A counter also loads its blank length on a
       strobe hit for its region, in any cycle of a tick.
     - low
     - Revision 3's record states the counters' enable as a strobe hit for
       the region or a tick while the counter runs (V3).
     - revision 3's power record
