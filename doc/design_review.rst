==========================
Palomar-FEXT design review
==========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults they could show (DR rows). A second reading of the plan gave five
more cases (SR rows). The CH rows are later changes to the architecture,
each with the case in the earlier plan that it answers, and the VF rows are
faults that verification of the RTL found. The CL rows come from a review of
the gated clock legs (CH-6) by a reviewer who had only the requirements and
the plan, before the change was laid out. The EC rows come from a review of
ECO 1 by a reviewer who had only the requirements and the plan, before the
ECO was built. The RV rows are findings of a review of release 1.1, and the
PR rows come from a review of the power recovery plan of release 1.2 by a
reviewer who had only the requirements, the plan and the measured table of
run R15, before the change was laid out. RV-5 to RV-7 are findings of a
review of release 1.2, and the SP and E2 rows are what the work on release
1.3's spare cells and ECO 2 found, by its own runs and by the independent
verification of the ECO's testbench. The RP rows are faults of the register
port's reset decision, found in release 1.3 and mended in release 1.4, and
the SB row is a fault of how the sign-off bench was named.
Every row gives the fix now in the design plan and the test or run that
covers it.

The sign-off bench is the locked testbench and model, ``tb/fext_tb.sv`` and
``tb/fext_model.sv``, which the project does not change and sign-off's lock
check compares with the locked copies. The testbench has eight tests:
workload, converge, resets, regs, framing, sync, window and scan, and five
MUTE tests: mute_regs, mute_idle, mute_victims, mute_block and mute_reset.
Sign-off runs each of the eight once and repeats workload, resets, regs and
framing with a second seed, which makes twelve runs, the most that sign-off
takes; the second regs run goes on to the five MUTE tests. Sign-off's bench
check passes with ``bench_root_cycles_per_block`` 89 and
``bench_latency_qtr_cycles`` 52 (run R26), the eight tests pass in Verilator
with the bench monitors, and ``make mute-tests`` runs the five MUTE tests
one by one on the same bench. Every run compares each valid estimate and
each coefficient read with the reference model. The window test took the
place of a second seed of the sync test, which caught no mutant of its own.
"Planned" means that the test
or run is not written or has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - The round's X spectrum was overwritten in the history before most of
       the round's products were formed, so each bank would hold two rounds
       of operands.
     - Serious
     - From 4 to 7 banks only even spectra and even error blocks (from block
       4 on) are stored, each for four blocks. The bank keeps the round's E
       and loads X(n-4) from the history.
     - Every run, against the model (passes). ``fext_bank`` is about 21,600
       cells in trial synthesis. Operand-lifetime assertion on every history
       and error-buffer word (planned).
   * - DR-2
     - One bin per history word meant 64 writes per frame against 44 half
       cycles.
     - Serious
     - Each history word holds two bins of one pair, one write per half
       cycle per memory, and each memory serves half the banks.
     - History write-port occupancy assertion in the workload run (planned)
   * - DR-3
     - The estimate buffer took 64 masked writes per frame, and an error
       transform could not read one pair's errors fast enough.
     - Serious
     - The inverse engine gathers all four victims and writes whole words,
       and the forward engine reads the errors into a 16 x 32-bit transpose.
     - Workload run, ``FIGURE root_cycles_per_block`` 89 against at most 90
       (passes). Port-occupancy assertions on both line buffers (planned).
   * - DR-4
     - The window removed the old tail, so taps 16 to 31 of the windowed term
       kept the round's own update.
     - Serious
     - The updated term W' is windowed and W'' is written one filter pass
       after the round.
     - Model check that taps 16 to 31 of the windowed term are zero within
       the rounding after every round, and the same in the testbench
       (planned)
   * - DR-5
     - A fixed output delay that meets the latency limit left the DSP a
       negative error turnaround.
     - Serious
     - Errors are aligned four blocks after their decisions and D is 66,
       which gives a latency of 45 to 52 and leaves the DSP 15 cycles from
       sampling an estimate to driving its error (82 - D = 16 edges).
     - Workload run, errors four blocks after their decisions with the
       burstiest admitted patterns, ``FIGURE latency_qtr_cycles`` 52
       against 56 (passes); sign-off's bench and goals checks on runs R5
       and R6 (pass)
   * - DR-6
     - The kit's scan flops have no reset pin, and gated domains saw no clock
       during reset, leaving X on memory enables.
     - Serious
     - Synchronous resets everywhere except the unscanned synchronizers, and
       each clock gate is forced on while its domain is in reset.
     - Every run in the four-state simulator starts from power-up with both
       resets near their minimum length and fails on an unknown line or
       register output (passes). Gate enables unknown after release, and the
       netlist query that every other flop is a scan flop (planned).
   * - DR-7
     - A root reset in flight let ``reg_ack`` rise with cleared read data.
     - Serious
     - The clk_reg side owns the handshake, captures read data in its own
       register and checks the root-reset flag before acknowledging (see
       SR-5).
     - Resets run, ``rst_n`` at 46 offsets around a read acknowledge and 16
       around a write acknowledge (passes)
   * - DR-8
     - A coefficient read with the line idle was never acknowledged, and
       ``rst_reg_n`` left a stale read to answer a later request.
     - Serious
     - Reads use any free memory cycle, so they need no frame (see CH-3).
       ``rst_reg_n`` drops the pending request, and the acknowledge time is
       bounded at 8 clk_reg cycles.
     - Regs and resets runs, reads with the line idle after ``rst_n``, a
       coefficient read cut by ``rst_reg_n`` and accesses right after it
       (pass)
   * - DR-9
     - A late or missing block start made the output replay stale estimates
       as valid.
     - Serious
     - A frame starts only for a complete, accepted block, and the output is
       valid only for the symbols of accepted blocks.
     - Framing run, the line stopped after a block and block starts 1 to 30
       clk_qtr cycles late (passes)
   * - DR-10
     - A burst of 64 valid symbols brought frames 16 clk_qtr cycles apart and
       cut the running frame.
     - Serious
     - Block starts at least 22 clk_qtr cycles apart with exactly 16 valid
       symbols, any other pattern is a framing error, and a running frame is
       never cut (see SR-1).
     - Workload run with the even, front, back and random patterns, and
       framing run with a start on the 2nd and the 15th valid symbol, a
       doubled start, a 17th symbol and a short block (pass)
   * - DR-11
     - The cell estimate missed 50,000 cells even at 4 banks.
     - Serious
     - None within the requirement. The smallest setting, 4 banks, is about
       159,000 cells, so ``NUM_BANKS`` stays at 4, the nearest to 50,000,
       and the plan states the size and where it goes.
     - First synthesis, 158,968 cells, 26,817 of them registers, and
       23,162.8 um2 of cell area (run R2); 158,710 cells in run R3
   * - DR-12
     - The update into the memory's data pins took about 1,000 ps in one
       stage.
     - Serious
     - Two update stages and a register at the data pins, so a write lands
       five cycles after its read.
     - Placed slow-corner timing, clk_root +29.7 ps (run R4); routed
       setup +27.2 ps and fast-corner hold +11.5 ps, memory pins included
       (run R6); sign-off's slack check on run R5 (passes)
   * - DR-13
     - A freeze written in mid-round reached some banks before their writes
       and others after.
     - Minor
     - Step, leak and freeze are sampled once per round, at the start of its
       round frame.
     - Regs run, CTRL and FREEZE written at random times over 150 blocks of
       rounds (passes)
   * - DR-14
     - The first round used decisions from before framing.
     - Minor
     - Samples before block 0 count as 0, and the first round pairs E(6)
       with X(2).
     - Workload and converge runs, estimates from block 9 on and coefficient
       reads after the first rounds (pass)
   * - DR-15
     - A divider stall kept a phase enable high for several root cycles and
       loaded the crossbar twice.
     - Minor
     - The counter stalls only after a clk_half rising edge, and the phase
       enables come from toggle flops (see SR-3).
     - Sync run, ``clk_sync`` at each of the four phases between blocks,
       with the RTL's phase assertions in the four-state simulator (passes).
       An assertion of one enable per half period in each divider state
       (planned).
   * - DR-16
     - A full-scale term overflowed the 24-bit engine word in the window.
     - Minor
     - The window input is rs(W', 4) with sat19 and the result is shifted
       back with sat23. Both engines widen every word by the growth of its
       stage, to 29 bits in the forward engine and 27 in the inverse engine,
       so no 19-bit input overflows either of them.
     - Window of a full-scale term with adversarial signs, and an inverse
       job at full scale, against the model (planned)
   * - DR-17
     - The die was sized as if it were the core.
     - Minor
     - The die is the core plus its inset of 2.052 um in x and 2.160 um in
       y, 1.6:1, from 53% starting utilization with scan flops counted.
     - Floorplan check in CI (passes on every landing); cell-mix check on
       run R6: aspect 1.600, 53.0% starting utilization (passes)
   * - DR-18
     - The block's 3% IR drop adds to the chip grid's own drop.
     - Minor
     - None to the limit. The block is one level and its drop is measured
       from its M7 pins with the stated feed model. The integration notes
       say that the chip grid's drop comes on top.
     - Sign-off IR analysis (planned)
   * - DR-19
     - The divider bypass moved clk_half and clk_qtr about 85 ps between
       modes.
     - Minor
     - The bypass leg of each mux has a delay equal to the divider's
       clock-to-output.
     - Crossing report in functional mode on run R5 (passes at both
       corners); clock check on run R6: 53.2 ps at the slow corner, 102.9
       ps at the fast corner between clk_half and clk_root (fails, open);
       shift mode on run R6 (not run)
   * - DR-20
     - The plan gave the 23 x 16 complex multiply one stage, about 1.1 ns.
     - Minor
     - Two multiply stages.
     - Placed timing of the bank (planned)
   * - DR-21
     - Rounds every block from 6 banks went beyond the requirements.
     - Minor
     - Rounds every other block from 4 to 7 banks and every block at 8.
     - RTL at 4 banks in every run. Model at 8 banks (planned).
   * - SR-1
     - A block with its idle cycles early, followed by a gap-free block,
       started frames 64 root cycles apart.
     - Serious
     - Each frame starts 23 clk_qtr cycles after its block start, one cycle
       after the last symbol can arrive, so frames are at least 88 root
       cycles apart.
     - Workload run with the burstiest admitted patterns, and the
       frame-spacing assertion in ``fext_seq`` (passes)
   * - SR-2
     - With errors three blocks after their decisions, a legal pattern left
       the DSP no time to return an error.
     - Serious
     - Errors are aligned four blocks after their decisions, the gradient
       pairs E(n) with X(n-4), and rounds start at error block 6.
     - Workload run, errors four blocks after their decisions with the
       tightest admitted patterns (passes)
   * - SR-3
     - Phase enables from the divider counter joined the start of the trees
       to their leaves and could not meet 80 ps of skew.
     - Serious
     - The phase comes from toggle flops in the slow domains sampled by
       clk_root leaf flops, and the counter only makes clocks. A
       phase-moving ``clk_sync`` is then allowed only while the line is idle,
       because it can disturb a transfer between the clocks in flight.
     - Sync run, ``clk_sync`` at each phase between blocks where no estimate
       is due (passes). Skew and crossing timing after clock tree synthesis
       (planned).
   * - SR-4
     - A coefficient read over three accesses could mix two rounds.
     - Minor
     - COEF0 copies the whole 46-bit word into a holding register, and COEF1
       and COEF2 read from it.
     - Regs run, coefficient reads during rounds against the model (passes)
   * - SR-5
     - ``rst_n`` between the acknowledge's synchronizer and capture gave
       ``reg_ack`` with cleared data and no sign of reset.
     - Serious
     - The clk_reg side waits one cycle after capture and acknowledges only
       if the asynchronously set root-reset flag stayed clear. Otherwise it
       completes with ``reg_rdata`` 0 and STATUS.ROOT_RESET.
     - Resets run, ``rst_n`` swept over the clk_reg cycles of a read and a
       write (passes)
   * - CH-1
     - The window's trip through both engines ends about 130 root cycles
       after F0, after the next filter pass, so it could not land with its
       round.
     - Serious
     - The window lands one filter pass after its round. Pass n+3 sees W'
       and pass n+4 sees W''.
     - Every run, estimates of every filter pass against the model (passes)
   * - CH-2
     - One multiplier per bank needed 48 filter and 48 gradient products in
       88 cycles.
     - Serious
     - Two multipliers per bank, one for filter products and one for
       gradient products, each shared by the two memories.
     - Bank of about 21,600 cells in trial synthesis. Placed timing
       (planned).
   * - CH-3
     - Idle frames on their own timer had to hand over to processing frames
       at slot boundaries, a hazard of its own.
     - Minor
     - No idle frames. Register reads use free memory cycles, at least 16
       per frame and every cycle while the line is idle.
     - Regs and resets runs, reads with the line idle and during rounds
       (pass). A check of the acknowledge time against its bound (planned).
   * - CH-4
     - A divider that ran during ``rst_n`` started from an unknown state in
       four-state simulation.
     - Minor
     - The divider runs for the first 8 root edges of a reset, so the half
       and qtr domains see their resets, and then stops in state 0 until the
       release. A shift register counts the 8 edges and settles from an
       unknown power-up state. Since CH-6 the stopped counter closes all
       three tree gates.
     - Every run in the four-state simulator, from power-up (passes)
   * - CH-6
     - The half and qtr trees hung on divider flops and muxes, whose delay
       scaled less than the tree buffers. Balanced 35 ps ahead at the slow
       corner, clk_root and clk_half drifted 102.9 ps apart at the fast
       corner (run R6), against the 80 ps limit.
     - Serious
     - Three like clock gates on the root mux output start the root, half
       and qtr trees, and the counter drives their enables. The trees are
       balanced to one target with no lead.
     - Clock check at the slow and fast corners in both modes (figures in
       the runs' records). Gate assertions in every run (pass).
   * - CH-5
     - Multicycle exceptions on the crossings among the three synchronous
       clocks each needed an enable assertion and left paths relaxed.
     - Minor
     - Every crossing among clk_root, clk_half and clk_qtr is a
       single-cycle registered path timed over one clk_root period, with no
       multicycle path.
     - Crossing report at both corners in both modes (planned)
   * - VF-1
     - The split twiddles held 16384 (-j) exp(+j 2 pi k/32), so the forward
       transform was not a DFT (bin 1 of an impulse at s[1] came out
       conjugated), and the coefficients converged by a factor of 4.6 only.
       Found by the converge run.
     - Serious
     - T32[k] = (round(-16384 sin(2 pi k/32)), round(-16384 cos(2 pi k/32))),
       that is 16384 (-j) exp(-j 2 pi k/32), in the package. The model takes
       its tables from the package, so only convergence could show the
       fault.
     - Converge run, error power from 88.8 to 2.3 in 64 blocks (passes)
   * - VF-2
     - A block start 30 to 39 clk_qtr cycles after the previous one brought
       a round's window taps into the forward engine during the next frame's
       DEC jobs, and both jobs were corrupted. Found by a unit test of the
       sequencer.
     - Serious
     - The forward engine holds the window taps until no command job runs
       and queues one command that meets a running window job. Command jobs
       keep priority, so a window never meets DEC or ERR jobs at any frame
       spacing.
     - Framing run with seed 5, whose late starts hold the window taps
       behind DEC jobs (passes). Window run: the next block starts 30 to 48
       clk_qtr cycles after a round block's start. Starts 34 to 40 cycles
       after it hold the taps behind DEC jobs, and a start 41 cycles after it
       brings the first DEC command in the second input cycle of the running
       window job, which queues it. The run repeats the 41-cycle spacing for
       the window of each of the 12 terms (passes). No other spacing queues
       a command, because block starts move in whole clk_qtr cycles.
   * - VF-3
     - The first placement missed clk_root by 157 ps in the first update
       stage, where the leakage shift fed a 24-bit three-term subtraction
       behind the memory read register.
     - Serious
     - The first stage holds only the shifts and their rounding bits; the
       second forms W - rs(W, leak) + rs(G, step) as one sum.
     - Run R2, then R4: every clock met at placement (+29.7 ps on clk_root)
   * - VF-4
     - Sign-off's hold check failed by 482 ps at the 16 chain heads, because
       sign-off times the scan inputs against clk_root in functional mode and
       the flow had not.
     - Serious
     - The flow times the scan inputs against clk_root before each
       functional hold repair.
     - Sign-off's slack check on run R5 (hold +10.1 ps)
   * - VF-5
     - A buffer at every input port broke setup by 111 ps on the divider's
       reset, since the divider is clocked at the root mux, about 480 ps
       ahead of the registers, and took its reset from the whole reset tree.
     - Serious
     - The divider takes a local registered copy of the root reset. Since
       CH-6 the counter has a reset synchronizer of its own on the root mux
       output, and the local copy follows it.
     - Sign-off's electrical check on run R6 (passes, 13 of 13)
   * - VF-6
     - Insertion is about 560 ps on all three related clocks against 350
       and 420 ps. The divider, its inverter and the half and qtr muxes add
       about 170 ps ahead of the half and qtr trees, and the 80 ps skew
       target carries the same arrival to clk_root.
     - Serious
     - SLVT clock cells, clock gates moved to the middle of their
       registers, a buffer at each memory clock pin and the root tree
       balanced 35 ps ahead (run R6).
     - Clock check on run R6: 326.6, 366.4 and 360.5 ps at the slow corner
       (passes)
   * - VF-7
     - The interface specification stated that the line inputs are ignored
       until 16 clk_root cycles after ``rst_n`` rises. A block start held
       on the pins up to the 12th root edge after the release is captured
       and framed, and inputs held through the 11th edge leave no trace.
     - Minor
     - The interface specification now states the 11th and 12th edges.
     - Resets run, block starts held through ``rst_n`` and 10 root edges
       past its release, at each reset length modulo 4 (passes)
   * - VF-8
     - With the clock gates closed from time 0 the root domain sees only its
       synchronizer's two edges in reset. The sequencer's assertions
       ``fwd_cmd_aligned``, ``errload_aligned``, ``hist_aligned`` and
       ``gate_aligned`` then fail at the edge where ``rst_root`` falls,
       because ``$stable`` compares the reset values with the unknown ones
       sampled before the first edge. The estimates after that reset are
       correct.
     - Minor
     - Fixed in release 1.2 (RV-4). In release 1.1 the assertions were
       switched off until ``rst_root`` fell in the runs that start with the
       counter full.
     - See RV-4
   * - CL-1
     - Capture was not in the modes table, and neither mode timed it.
     - Serious
     - Capture (``scan_mode`` 1, ``scan_en`` 0) is added to the modes. Its
       paths run on scan_clk, and the flow repairs hold in shift with
       ``scan_en`` free, which includes them. Sign-off now times capture in
       its own mode with ``constraints/fext_capture.sdc``, at SS, TT and FF,
       crossings included, and the clock check and crossing report time it
       at SS and FF.
     - Sign-off's timing and crossing groups on the R10 layout with the
       capture mode (all pass: hold +38.2 ps at SS and +11.2 ps at FF, no
       miss, so ECO 1 adds no delay cell). Whole sign-off run R12 of the ECO
       configuration with the capture mode (SIGNOFF PASS, 63 slack items:
       capture hold +38.2 ps at SS, +11.2 ps at FF); the clock check and
       crossing report pass in capture at SS and FF on the R12 layout.
       Run R13 in a clean clone: both configurations with capture end in
       SIGNOFF PASS (the ECO's with the release bars). Run R14, the
       release 1.1 run (``make signoff`` in a clean clone): both
       configurations with capture end in SIGNOFF PASS with the release
       bars. Closed.
   * - CL-2
     - After ``rst_n`` the gates open at any phase to the DSP's clock.
     - Minor
     - None needed. The DSP pulses ``clk_sync`` after every reset before
       its first block, as the interface specification states.
     - Resets run, blocks after each reset (passes)
   * - CL-3
     - At power-up the reset edge counter may read full at once, so the
       gates close before any domain has had an edge, and the line outputs
       are unknown during that reset.
     - Minor
     - Fixed in release 1.1 by ECO 1: a clamp at the 41 line outputs, opened
       by the qtr reset synchronizer's second stage, which ``rst_n`` clears
       with no clock edge (EC rows). Every domain is still reset at its first
       two edges after the release.
     - Clamp reset testbench and four-state run with the counter forced full
       at time 0 (``make clamp-tests``, ``make fourstate``, pass; ``make
       clamp-cases`` rejected seven bad clamps up to release 1.3, and six
       on release 1.4's RTL, where ``clamp_valid_only`` no longer applies),
       the same on the final
       netlist (``make netlist-reset``), sign-off's bench and gate-level runs
       with the port check. Closed.
   * - CL-4
     - A gate enable that follows the asynchronous ``rst_src`` could change
       near a source edge and cut a pulse.
     - Serious
     - Only ``reset_q`` samples ``rst_src``. The enables are functions of
       source flops only. The counter loads 0 and clears its target while
       stopped.
     - Gate assertions in every run, resets run with ``rst_n`` swept over
       46 offsets (passes)
   * - CL-5
     - The skew between the trees at the fast corner is a prediction.
     - Serious
     - Measured by the clock check at both corners in both modes.
     - Clock check on the closing run
   * - CL-6
     - The constraints must define the divided clocks on the gates and drop
       the divider's.
     - Serious
     - clk_half and clk_qtr are generated on the half and qtr gate outputs
       with edges 1, 2, 5 and 1, 2, 9. Shift defines scan_clk alone, since
       every gate passes it.
     - Flow checks for unclocked registers and unconstrained endpoints in
       CI (pass)
   * - CL-7
     - The high phase of clk_half and clk_qtr is now one root high phase
       (444 ps).
     - Minor
     - None needed, because every register of those clocks is triggered on
       the rising edge. Minimum pulse width is reported with the final
       timing.
     - Final timing report at both corners
   * - CL-8
     - The minimum ``rst_n`` length was stated in clk_qtr periods, which
       stop during reset.
     - Minor
     - Stated as 32 clk_root cycles and 3 clk_reg cycles, with the release
       order of the three domains.
     - Four-state check at the minimum length (passes), resets run (passes)
   * - CL-9
     - A realignment stretches clk_half periods, while the sequencer counts
       root cycles.
     - Minor
     - None needed. The DSP pulses ``clk_sync`` only while the line is
       idle, as the interface specification states. A pulse of several
       cycles aligns to its last cycle.
     - Sync run, pulses in every counter state (passes). Pulses of several
       cycles (planned)
   * - CL-10
     - The gated clocks need assertions of their own.
     - Minor
     - Assertions that every qtr edge is a half edge, every half edge a
       root edge, and no divided period is short.
     - Every run (pass)
   * - CL-11
     - The four-state check did not look at the resets, the phases or the
       gates.
     - Minor
     - It now also requires known resets, phases and gate outputs after the
       release, and closed gates from root edge 9 of the reset.
     - Four-state check (21 of 21 pass)
   * - CL-12
     - The shift simulation must pass scan_clk through all three gates from
       an unknown counter state.
     - Minor
     - None needed. The gates' test enable is ``scan_mode``.
     - Scan shift check on the closing netlist
   * - CL-13
     - The crossing report must list the gate enable checks and every pair
       of trees in both modes.
     - Minor
     - The crossing report lists every pair of the three clocks at both
       corners in both modes.
     - Crossing report on the closing run
   * - CL-14
     - The derate now applies to both whole legs of every crossing, which
       costs hold margin on the crossbar.
     - Minor
     - None needed. Hold is repaired with a margin at both corners.
     - Sign-off slack check at both corners
   * - CL-15
     - A buffer between the root mux and a gate would break the like legs.
     - Minor
     - The flow hangs the three gates and the counter's registers straight
       on the root mux output after the tree is built.
     - Tree stage log of each run
   * - CL-16
     - The counter and the enables are not tested by scan, and the root mux
       can glitch when ``scan_mode`` changes.
     - Minor
     - Both are stated in the plan. ``rst_n`` must be pulsed after the
       block leaves scan.
     - None (by design)
   * - CL-17
     - Text about the divider and its lead was stale in several sections.
     - Minor
     - Rewritten.
     - This review
   * - EC-1
     - A reset in mid-traffic clears ``qtr_sync[1]`` with no clock edge, and
       the 41 gates fall about 350 ps later, each at its own time through the
       buffer tree. For an ``rst_n`` fall between about 0.9 and 3.2 ns into a
       clk_qtr cycle a pin changes inside the DSP's sampling window, so the
       DSP can take ``line_est_valid`` 1 with a half-cleared estimate.
     - Minor
     - The interface specification states that the fall is asynchronous to
       clk_qtr and that the word sampled in the cycle in which ``rst_n``
       falls must not be used. The gates are not ordered so that valid falls
       first.
     - Reset testbench of ECO 1, resets at eight clk_qtr phases, zero-delay
       (passes). No simulation with delays was run.
   * - EC-2
     - The bound from ``rst_n`` to the pins runs through the clear arc of
       ``qtr_sync[1]``, which the timer does not search by default, so the
       bound would pass unchecked. Written as 888.9 ps to pins with 2.31 ns
       of output delay it would fail by the output delay.
     - Serious
     - The ECO's constraints turn the clear arcs on, bound the path at 3198.9
       ps (888.9 ps port to pin once the output delay is taken off) and
       cut ``rst_n`` from register data pins, each with its reason.
     - ECO 1 layout, ``rst_n`` to ``line_est[29]`` 354 ps at SS, slack 534.7
       ps (flow timing). Sign-off's timing of the ECO passes in whole run
       R12.
   * - EC-3
     - The planned bounds of 100 cells and 150 nets do not fit together: the
       clamp alone is 50 cells and 92 nets, so 30 capture delay cells would
       break the net bound while meeting the cell bound.
     - Minor
     - The plan bounds the clamp by its own counts and capture repair
       separately. Capture needs no repair on the release layout.
     - ECO 1 layout, 46 cells added and 90 nets routed again (frozen and
       goals checks pass)
   * - EC-4
     - Scan cannot test the clamp. ``rst_n`` is high in every pattern and
       the synchronizer is not scanned, so stuck-at-1 faults on the gates'
       clamp inputs, the inverter and the tree go undetected.
     - Minor
     - Listed in the plan with a functional test pattern: ``rst_n`` low for
       32 root cycles with all 41 pins read as 0, then 0 until the first
       valid estimate.
     - Reset testbench of ECO 1 on RTL (passes). On the ECO's final
       netlist only sign-off's gate-level runs of the bench, whose resets
       run checks the pins at 0 from one root period after ``rst_n`` falls
       (R12, 24 of 24 items pass); the reset testbench itself, the
       counter-full start and the tester pattern were not run on the
       netlist.
   * - EC-5
     - No planned test starts with the reset edge counter full, which is the
       case behind the ECO, so a clamp tied open would pass every check.
     - Serious
     - A reset testbench and a four-state run start with the counter forced
       full at time 0, and a port check in the bench holds the pins at 0
       from one root period after ``rst_n`` falls.
     - ``make clamp-tests`` and ``make fourstate`` with the counter full
       (pass), ``make clamp-cases`` (seven bad clamps rejected up to release
       1.3, the tied-open one included; six on release 1.4's RTL, the
       tied-open one still included), and on the netlist ``make netlist-reset`` (RV-1). The
       proof from any state that the reviewer proposed was not written.
   * - RV-1
     - The bench's port check of the clamp (``line_est_valid || line_est !=
       '0``) is false, not failing, when an output is unknown, so on the
       netlist nothing caught an unknown line output in reset. Only the RTL
       four-state runs did.
     - Serious
     - An own four-state run of the reset on the final netlist, from an
       unknown state with the reset edge counter full at time 0, checks with
       ``!==`` that every line output is exactly 0 from 888 ps after ``rst_n``
       falls until the qtr domain leaves reset, and known afterwards.
     - ``make netlist-reset`` (passes); ``make netlist-reset-cases`` rejects
       a netlist whose 41 clamp gates are tied open. Zero-delay simulation,
       so the 888 ps bound is checked as logic and timed by sign-off.
   * - RV-2
     - The ECO's constraints turned the timer's clear arcs on for the whole
       design and cut ``rst_n`` from every register data pin, so sign-off's
       excepted endpoints went from 320 to 49,036, and a synthesis that read
       them took the clock to be out of reach (run R11).
     - Serious
     - The clamp's enable is now ``qtr_sync[1] && rst_n``, so ``rst_n``
       reaches the 41 gates through plain logic. One ``set_max_delay`` from
       ``rst_n`` to the line outputs bounds the clamp, and the clear arcs and
       the blanket cut are gone. Synthesis meets its clock estimate again.
     - Constraint comparison with and without the clamp's bound (see the
       integration notes, "Line clamp bound"); sign-off's exceptions check
       and excepted endpoint count in the release run.
   * - RV-3
     - Scan does not test the clamp (EC-4).
     - Minor
     - Not made scan-testable: ``rst_n`` is held high in every pattern and the
       synchronizers are not on chains, and a test point would add logic to
       the reset path. The clamp's functional tester pattern runs on the
       final netlist instead.
     - ``make netlist-reset``: the clamp's reset testbench, unchanged, on the
       final netlist (39 checks, power-up and eight mid-traffic resets at
       eight clk_qtr phases, both power-up values of ``sync_q``).
   * - RV-4
     - VF-8: four sequencer assertions failed at the first ``rst_root``
       release when the gates closed at time 0, and were switched off in
       those runs.
     - Minor
     - The assertions count a change as a command only when the earlier edge
       was out of reset. ``disable iff`` sees ``rst`` already released at the
       release edge, where the registers still took their reset values. No
       assertion is switched off.
     - ``make fourstate`` (50 of 50, both starts) and ``make clamp-tests``
       with every assertion on; with the old assertions the counter-full run
       fails on all four, and a gate enable that loads off its phase still
       fails ``gate_aligned``.
   * - NR-1
     - In the netlist four-state run with the counter full, ``u_clkgen.sync_q``
       gets no root edge before the gates close and stays unknown, and the
       counter then reads it after the release. The RTL hides this because
       its ``if (sync_q)`` takes a branch on X.
     - Minor
     - None. In silicon the flop holds 0 or 1, and a realignment at the
       release lengthens the first periods by at most 3 root cycles before
       any traffic. The netlist runs start ``sync_q`` at 0 and at 1.
     - ``make netlist-reset`` (both values pass)
   * - PR-1
     - Capture mode and the TT corner were not named among the checks of the
       new gates.
     - Minor
     - Sign-off times func, shift and capture at SS, TT and FF, clock gating
       checks included. The clock check covers the three modes at the slow
       and fast corners.
     - Sign-off slack and clocks in the release run; clock check, six
       sessions
   * - PR-2
     - The tree saving of M2 (1.6 mW) had no support in R15's table, which
       cannot split the tree by gate.
     - Minor
     - The plan counts M2 at the flops only (6.7 mW) and leaves the tree's
       share to the layout's power report.
     - Sign-off power on the layouts with M1 alone and with M1 and M2
   * - PR-3
     - Figures slightly off: M1's parts sum to 22.2 mW, the flop row holds
       27,192 sequential cells, the tree row holds all gates and muxes, and
       six memory clock pins are on ungated trees.
     - Minor
     - Corrected in the plan.
     - Design plan, "Release 1.2: power recovery"
   * - PR-4
     - The memory gate's delay against the clock buffer it replaces was only
       claimed. A slower gate takes hold slack from every memory input.
     - Minor
     - The memory gate is an x4 SLVT gate on the leaf buffer's input net.
       Sign-off times the memories' 50 ps hold at every corner in every mode.
     - Sign-off slack in the release run; memory clock arrivals in the clock
       check
   * - PR-5
     - The buffer flops sit behind three gates in series, so the trees'
       insertion may rise, and no budget was given.
     - Minor
     - The plan states it, and the trees are balanced to one another as
       before. Insertion and skew are checked against the same limits.
     - Clock check, six sessions, with the flops behind the new gates
   * - PR-6
     - A coefficient memory's ``ce`` also serves register reads, so its
       gate's enable might start in clk_reg under an exception.
     - Minor
     - Every new enable is a register of the gate's own clock with no logic
       between (``port_ce``, ``err_wen``, ``load_active``, ``est_wen``, the
       output stage valid, the history enables, ``x_load``, ``e_load``,
       ``h_valid``, and ``rst_root`` for the buffer gates).
     - Gate enable check, six sessions (own check)
   * - PR-7
     - The workload never reads a coefficient through the register port, so
       a register read through a gated coefficient memory is not exercised
       by the power run.
     - Minor
     - The regs runs read coefficients through the register port, in idle
       and busy frames, against the model.
     - Bench runs ``regs`` with two seeds (pass)
   * - PR-8
     - With the counter full at power-up the memory gates' enables are
       unknown at the domain's first edge, so each memory clock may see one
       unknown pulse.
     - Minor
     - None. The memories are not reset, the coefficient memories are
       cleared after reset, and every enable is known from that edge on.
     - ``make fourstate`` (the 28 new enables known after reset)
   * - PR-9
     - The outline was derived from the first synthesis, not from the new
       netlist.
     - Minor
     - The floorplan step sizes the core from the netlist it is given at 53%
       starting utilization.
     - Cell mix (starting utilization within 2 points) in the release run
   * - RV-5
     - R18's ``make signoff`` ended with exit 1: the kernel stopped two own
       check sessions for memory while the landing checks ran beside the
       release run, and they passed only in a second run.
     - Minor
     - ``make signoff`` runs one configuration's sign-off at a time, four
       jobs, with its own checks beside it two at a time, and
       ``scripts/memory_watch.sh`` writes the machine's peak memory over the
       pair to ``reports/memory.log``. Nothing else may run on the machine
       during it.
     - Run R20 (peak 35.8 GB of 47.2 GB, own checks exit 0). Run R21 showed that make passes no ``-o`` to the
       own checks' sub-make, which then rebuilt the ECO's folder with the
       base flow; ``SIGNOFF_HOLD`` now carries the held stage. In run R22
       no own check was stopped for memory, but the ECO's pair peaked at
       43.3 GB of 47.2 GB (R21: 37.7 GB), so the ECO's own checks now run
       one at a time, and the memory watch states the time of the peak.
       Release run R23 ended with exit 0, every own check passing in that
       run: peaks 39.5 GB (base, at 44 minutes) and 33.9 GB (ECO 2, at 8
       minutes) of 47.2 GB.
   * - RV-6
     - 287 of release 1.2's 607 excepted endpoints were traced only by count.
     - Minor
     - ``make excepted-endpoints`` lists every excepted endpoint by
       exception, mode and corner with the exception's reason and must equal
       sign-off's count. It is an own check of every sign-off run. The 287
       are the 41 line outputs under seven exception lines.
     - Run R19 (release 1.2, 607 listed, equal to sign-off line by line);
       ``make excepted-endpoints-cases`` (four bad inputs rejected)
   * - RV-7
     - Sign-off reports ``frozen``, ``antenna``, ``levels`` and ``faults``
       as not applicable, and the README did not say why.
     - Minor
     - The README's Status section gives each reason as sign-off's report
       states it.
     - README
   * - SP-1
     - A spare flop that is a clock sink from the start costs clock power
       and joins the tree's balance, while one tied off and joined in an ECO
       would need new wire on a clock net.
     - Minor
     - Every spare flop is a sink of its tree from the start (design plan,
       "Clocking of the spare flops"). The 40 flops draw 0.033 mW.
     - Run R20: power 87.88 mW against 87.90 for release 1.2, skew and
       insertion within their limits with the spares included
   * - SP-2
     - The unused spare flops are scan flops on no chain, which the floorplan
       check and the chain trace counted as unscanned.
     - Minor
     - Both leave out a spare flop whose scan input is still on its own tie
       net, and say how many they left out. A flop that a change uses must be
       on a chain.
     - ``make check-floorplan`` and ``make scan-shift`` on both layouts
   * - E2-1
     - ``rst_n`` now reaches the 40 estimate pins through one more gate, the
       victim's NOR2, before the clamp gate.
     - Minor
     - None needed. The clamp's bound of one clk_root period port to pin
       still holds, and the ECO adds no exception for it.
     - Sign-off slack and ``make exception-compare`` on the ECO layout (run
       R21)
   * - E2-2
     - MUTE passes from clk_root to clk_qtr in any root cycle, not only in a
       ``ph_qtr`` cycle as the design plan's "Phase enables" asks of
       crossbar transfers.
     - Minor
     - Accepted: the root-to-qtr path is timed over one clk_root period with
       no exception, and the qtr register is the only load. A multicycle
       exception on root-to-qtr paths would break it, and must not be added.
     - Sign-off slack on the ECO layout (run R21)
   * - E2-3
     - ``line_pass`` has no reset and relies on the clock edges of the reset
       or the one that opens the clamp.
     - Minor
     - The clamp is closed until the qtr domain leaves reset, and by then
       ``line_pass`` holds the inverse of MUTE, which ``rst_root`` clears.
     - ``make eco2-tests`` reset run, four-state check of the patched RTL in
       both starts, ``make netlist-reset`` on the ECO layout (run R21); in
       release 1.4 ``make mute-tests``, ``make fourstate`` and ``make
       netlist-reset`` (run R24)
   * - E2-4
     - The first patch took the qtr reset synchronizer's output for the
       inverse of ``qtr_open``, because the script compared against the
       wrong function.
     - Serious
     - Fixed in ``scripts/eco2_patch.py``. Sign-off's equivalence check
       rejected that layout: 40 of 58 outputs differed from the synthesized
       ECO RTL.
     - Sign-off equiv on the ECO layout (passes since the fix)
   * - E2-5
     - The root side's read path had about 110 ps to spare, too little for
       the read-back and ID gates at the nearest spare sets (misses of up to
       54 ps).
     - Minor
     - In ECO 2, MUTE and the ID's low bits were read on the clk_reg side,
       where the period is 20 ns. Release 1.4 reads both on the root side
       again, into ``root_rdata`` (RP-2), since synthesis places that logic
       freely.
     - Sign-off crossings, slack and equiv on the ECO layout; release 1.4's
       sign-off slack
   * - E2-6
     - ECO 2 uses 86 spares, 38 of them buffers, and leaves 68 of 96 sets
       complete, with a largest distance of 47.1 um to one.
     - Minor
     - Accepted for ECO 2: the buffers keep the spares' weak outputs and the
       long new nets off the old paths. Release 1.4 places the spares
       again, and all 96 sets are complete.
     - ``make eco2-spares`` (report) at commit ``bfbac13``; ``make
       check-spares`` in run R24
   * - E2-7
     - The own equivalence check of the ECO layout netlist with the ECO RTL
       ended undecided in run R21: with no synthesis stages in the ECO's
       folder its search had no hints and used up its 2,400 s budget.
     - Minor
     - ``scripts/eco2_equiv_hints.py`` gives the search the ECO RTL's
       synthesis stages with the eight new registers pointed at the spare
       flops that the patch report names. The proof does not rest on the
       hints. The script refuses a report that lacks one of the eight.
     - ``make equivalence`` in the ECO's folder on R21's layout:
       EQUIVALENT in 3 minutes
   * - RL-1
     - In the release run R22 the clamp bound comparison failed on the
       base, in func at SS, on a layout equal byte for byte to run R20's,
       where it had passed: it counted one clk_half hold endpoint outside
       the clamp, ``u_inv_xform.u_dft16.out_re[33]``, as changed by the
       exception, with the group's endpoint count and worst slack equal.
       Run again on R22's layout with the endpoints printed, the endpoint
       had 199.0 ps of hold slack in both timings, from two different
       start points (``g_twiddle[0]`` and ``g_twiddle[2]``'s ``p_re[7]``)
       whose paths tie, and a different required time, since each path has
       its own clock reconvergence credit. The timer named either start
       point, and the comparison took a new start point or required time
       for a change.
     - Minor
     - ``scripts/exception_compare.tcl`` now counts an endpoint as changed
       when its slack moves by 0.1 ps or more, when its required time moves
       on the same start point, or when the clamp's start point comes or
       goes; a new start point at the same slack is a tie, listed with both
       start points and required times. The check's bad cases still fail.
     - ``make exception-compare`` on R22's base layout; release run R23,
       where the same endpoint tied again (199.0 ps from both start
       points) and was listed as a tie, the check passed in all six
       sessions and both bad cases were rejected

   * - RP-1
     - ``root_in_reset`` rose asynchronously when ``rst_n`` fell, and five
       flops of the register port's state machine used it as next-state
       data at the same edge. With ``rst_n`` falling inside the spread of
       their arrival times, some took the reset branch and others did not:
       the port could hang in PORT_DONE with ``reg_ack`` low, hang idle with
       the request level high after the root side had served it, or raise
       ``reg_ack`` with the previous data and change ``reg_rdata`` one edge
       later. Zero-delay simulation switches them together and never showed
       it.
     - Serious
     - One clk_reg flop samples the clk_reg synchronizer that ``rst_n``
       clears, and ``root_in_reset`` comes from that flop alone. The port
       sees the reset at the second or third clk_reg edge after the fall.
     - ``make port-reset``: the port's gate netlist with a random D delay on
       every flop passes on the mended RTL, and ``make port-reset-cases``
       shows it failing on release 1.3's RTL
       (``tests/cases/port_reset_unmended.patch``) with hangs, stale data
       and data changed under ``reg_ack``
   * - RP-2
     - Once the port sees the reset an edge later, it may capture read data
       in the edge before. ``root_rdata`` was reset by ``rst_root``, and
       ECO 2 read MUTE live from the root side, so a root reset could change
       the data under that capture and the check after it would pass it.
     - Serious
     - ``root_rdata`` is not reset and changes only when the root side
       serves a request. MUTE and the ID are read into it on the root side,
       so the port captures nothing that a root reset changes.
     - ``make port-reset-cases``: the mended reset flop with release 1.3's
       ``fext_regs`` (``tests/cases/port_reset_rdata.patch``) returns a
       STATUS read with some bits cleared in seeds 3 and 5, and the mended
       RTL passes; sign-off crossings (one qualified crossing,
       ``root_rdata`` to ``reg_rdata``)
   * - RP-3
     - Other signals that ``rst_n`` or ``rst_reg_n`` assert asynchronously
       could be used as data by several flops of a clock in the same way.
     - Minor
     - None found in the RTL. The synchronous resets take every flop of
       their domain to its reset value within two edges and hold it. The
       clock counter and the phase logic sample their flags in one flop
       each, the clock gate enables only open their gates in reset, and the
       line clamp is gates alone.
     - Reading every use of the reset synchronizers' outputs in the RTL;
       ``make port-reset`` covers the register port only
   * - SB-1
     - A sign-off bench that is a generated, patched copy of the locked
       testbench and model leaves the lock check guarding files that no
       check runs: a change to the patch could weaken any check of the bench
       unseen by the lock check.
     - Serious
     - The locked testbench and model carry the MUTE tests and the 0xFE02
       ID. ``design.json`` and ``tb/fext_bench.f`` name ``tb/fext_tb.sv``
       and ``tb/fext_model.sv``, and the build makes no copy of them. The
       own checks that compile the bench's files read these same files: the
       bench monitors and the MUTE runs, which run the bench, and the
       clamp's and the netlist's reset runs, which take its model.
     - Sign-off lock, design, bench, mutants, coverage and gatesim (run
       R26); ``make
       monitors``, ``make mute-tests``, ``make clamp-tests`` and ``make
       netlist-reset`` (run R26)

Mutant survivors
================

Sign-off's mutant check on the release 1.2 RTL and testbench (run R16)
catches 29 of 30 mutants over all modules and 15 of 20 in control logic,
above its bars of 85% and 70%, as on the release 1.1 RTL. The six survivors
are answered below. The buffers' reset clears moved into the always blocks
of their own gated clocks, so the mutant that sends a clear of ``h_buffer``
to another word is now number 27 (26 on release 1.1). Run R24 on release
1.4's RTL gives the same six survivors under the same numbers, and both
proofs behind the table pass on that RTL. "Equivalent" means that
no legal input sequence makes an output differ. Sign-off still counts them
as survivors, and none of them changed the design or the testbench's
stimulus.

.. list-table::
   :header-rows: 1
   :widths: 7 31 12 50

   * - Mutant
     - Change
     - Answer
     - Reason and evidence
   * - 90, 103
     - The reset clear of ``e_buffer`` lost (banks 3 and 1)
     - Equivalent, by argument
     - Every gradient read of ``e_buffer`` is of a word that the ERR jobs of
       the same round frame wrote. Rounds start at block 8 of a run, and
       every round frame has all 16 ERR words before its read-modify-writes
       begin.
   * - 93
     - The reset clear of ``x_buffer`` lost (bank 0)
     - Equivalent, by argument
     - The filter pass starts at the 16th X word of its frame, and the four
       DEC jobs of every frame write all 16 words of every bank, so no filter
       read sees a word from before the frame.
   * - 27
     - The reset clear of ``h_buffer`` goes to another word (bank 1, bit 2
       of the address constant inverted)
     - Equivalent, by argument
     - Every gradient read of ``h_buffer`` is of a word that the history
       read of the same round frame wrote, 16 words from 32 root cycles
       after the frame start.
   * - 91
     - The case match of ``req_seen`` inverted for ``coef_sel``, so a
       COEF_SEL write lands one root cycle late
     - Equivalent, partly proved
     - The new value is only read in later requests. This holds if
       ``req_seen`` stays high for two or more root cycles unless the root
       side is reset (proved by model checking of ``fext_regs`` with
       ``fext_rstgen``), and if the request fields and a COEF_SEL value seen
       outside ``ROOT_IDLE`` are those of the request being served (left
       undecided after 20 minutes of model checking, and held in all 136,450
       monitored cycles of the twelve runs). The mutated RTL passes all
       twelve runs.
   * - 107
     - ``frame_cycle != '1`` stuck at 1, so the frame counter wraps after
       512 idle root cycles
     - Equivalent, proved
     - Model checking of ``fext_seq`` alone against the design, from reset
       with every input free, shows that only ``hist_rd_start`` and the
       three clock-gate enables differ, and only from 512 root cycles after
       the last frame start. The extra history read reloads the words that
       ``h_buffer`` already holds, and the extra gate windows clock the
       banks and engines with no job in flight.

The four reset-clear answers rest on simulation besides the argument: with
every reset loading nonzero patterns into the three buffers of every bank,
all twelve runs pass, and a monitor on every guarded read of the buffers
(643,988 reads) finds no read of a word written before the last reset. A
proof on ``fext_bank`` alone does not hold, because the bank relies on the
forward engine and the crossbar to deliver one word per pair and bin in
every frame. The scratch copies and proof scripts behind this table were
run outside the repository and are not part of it.

