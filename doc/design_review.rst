==========================
Palomar-FEXT design review
==========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults they could show (DR rows). A second reading of the plan gave five
more cases (SR rows). The CH rows are later changes to the architecture,
each with the case in the earlier plan that it answers. Every row gives the
fix now in the design plan and the test or run that covers it. "Planned"
means that the test or run is not written or has not run yet.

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
     - From 4 to 7 banks only even spectra and even error blocks are stored,
       each for four blocks. The bank keeps the round's E and streams X(n-4)
       from the history.
     - Operand-lifetime assertion on every history and error-buffer word in
       the workload run (planned). Cell count of ``fext_bank`` in the first
       synthesis (planned).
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
     - Port-occupancy assertions on both line buffers and
       ``FIGURE root_cycles_per_block`` at most 90 (planned)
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
       which gives a latency of 44 to 51 and a turnaround of at least 16
       clk_qtr cycles.
     - DSP model in the testbench returns each error at the least turnaround,
       workload run prints ``FIGURE latency_qtr_cycles`` (planned)
   * - DR-6
     - The kit's scan flops have no reset pin, and gated domains saw no clock
       during reset, leaving X on memory enables.
     - Serious
     - Synchronous resets everywhere except the unscanned synchronizers, and
       each clock gate is forced on while its domain is in reset.
     - Four-state run from all X with each reset at its minimum length, no
       control output or gate enable unknown after release. Netlist query
       that every other flop is a scan flop. (planned)
   * - DR-7
     - A root reset in flight let ``reg_ack`` rise with cleared read data.
     - Serious
     - The clk_reg side owns the handshake, captures read data in its own
       register and checks the root-reset flag before acknowledging (see
       SR-5).
     - ``rst_n`` swept over every root-cycle offset around the acknowledge of
       a read and a write (planned)
   * - DR-8
     - A coefficient read with the line idle was never acknowledged, and
       ``rst_reg_n`` left a stale read to answer a later request.
     - Serious
     - Reads use any free memory cycle, so they need no frame (see CH-3).
       ``rst_reg_n`` drops the pending request, and the acknowledge time is
       bounded at 12 clk_reg cycles.
     - Read with the line idle after ``rst_n``, and a read, ``rst_reg_n``
       and a status read in the first cycle after it (planned)
   * - DR-9
     - A late or missing block start made the output replay stale estimates
       as valid.
     - Serious
     - A frame starts only for a complete, accepted block, and the output is
       valid only for the symbols of accepted blocks.
     - Runs that stop the line after a block and delay a block start by 1 to
       30 clk_qtr cycles (planned)
   * - DR-10
     - A burst of 64 valid symbols brought frames 16 clk_qtr cycles apart and
       cut the running frame.
     - Serious
     - Block starts at least 22 clk_qtr cycles apart with exactly 16 valid
       symbols, any other pattern is a framing error, and a running frame is
       never cut (see SR-1).
     - Even and burstiest admitted valid patterns, a start on the 2nd and the
       15th valid symbol, and a doubled start (planned)
   * - DR-11
     - The cell estimate missed 50,000 cells even at 4 banks.
     - Serious
     - Three-multiplier complex products and constant twiddle multipliers.
       The first synthesis sets ``NUM_BANKS`` and the stated size.
     - Cell count with scan at the first synthesis, recorded with the runs
       (planned)
   * - DR-12
     - The update into the memory's data pins took about 1,000 ps in one
       stage.
     - Serious
     - Two update stages and a register at the data pins, so a write lands
       three cycles after its read.
     - Placed slow-corner timing of the bank, and fast-corner hold at the
       memory pins (planned)
   * - DR-13
     - A freeze written in mid-round reached some banks before their writes
       and others after.
     - Minor
     - Step, leak and freeze are sampled once per round, at the start of its
       round frame.
     - Register write swept over every root cycle of two frames (planned)
   * - DR-14
     - The first round used decisions from before framing.
     - Minor
     - Samples before block 0 count as 0, and the first round pairs E(6)
       with X(2).
     - Coefficients after the first rounds from a random start state, against
       the model (planned)
   * - DR-15
     - A divider stall kept a phase enable high for several root cycles and
       loaded the crossbar twice.
     - Minor
     - The counter stalls only after a clk_half rising edge, and the phase
       enables come from toggle flops (see SR-3).
     - ``clk_sync`` at each phase in each divider state, asserting one enable
       per half period (planned)
   * - DR-16
     - A full-scale term overflowed the 24-bit engine word in the window.
     - Minor
     - The window input is rs(W', 4) with sat19 and the result is shifted
       back with sat23. The inverse engine's second radix-4 stage is 25 bits,
       because any 19-bit full-scale input, from the filter or the window,
       reaches about 11.6M there.
     - Window of a full-scale term with adversarial signs, and an inverse
       job at full scale, against the model (planned)
   * - DR-17
     - The die was sized as if it were the core.
     - Minor
     - The die is the core plus its 2 um inset, 1.6:1, from 53% starting
       utilization.
     - Floorplan check of die, core and starting utilization in CI (planned)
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
     - Inter-clock skew and crossing hold in both modes at both corners, in
       the crossing report (planned)
   * - DR-20
     - The plan gave the 23 x 16 complex multiply one stage, about 1.1 ns.
     - Minor
     - Two multiply stages.
     - Placed timing of the bank (planned)
   * - DR-21
     - Rounds every block from 6 banks went beyond the requirements.
     - Minor
     - Rounds every other block from 4 to 7 banks and every block at 8.
     - Model at 4 and 8 banks, RTL at 4 (planned)
   * - SR-1
     - A block with its idle cycles early, followed by a gap-free block,
       started frames 64 root cycles apart.
     - Serious
     - Each frame starts 23 clk_qtr cycles after its block start, one cycle
       after the last symbol can arrive, so frames are at least 88 root
       cycles apart.
     - Burstiest admitted pattern in the workload run, with a frame-spacing
       assertion (planned)
   * - SR-2
     - With errors three blocks after their decisions, a legal pattern left
       the DSP no time to return an error.
     - Serious
     - Errors are aligned four blocks after their decisions, the gradient
       pairs E(n) with X(n-4), and rounds start at error block 6.
     - DSP model at the least turnaround of 16 clk_qtr cycles with the
       tightest admitted pattern (planned)
   * - SR-3
     - Phase enables from the divider counter joined the start of the trees
       to their leaves and could not meet 80 ps of skew.
     - Serious
     - The phase comes from toggle flops in the slow domains sampled by
       clk_root leaf flops, and the counter only makes clocks. A
       phase-moving ``clk_sync`` is then allowed only while the line is idle,
       because it can repeat one root-to-slow transfer.
     - Skew and crossing timing after clock tree synthesis, and ``clk_sync``
       in every divider state while idle (planned)
   * - SR-4
     - A coefficient read over three accesses could mix two rounds.
     - Minor
     - COEF0 copies the whole 46-bit word into a holding register, and COEF1
       and COEF2 read from it.
     - Coefficient reads across rounds, against the model (planned)
   * - SR-5
     - ``rst_n`` between the acknowledge's synchronizer and capture gave
       ``reg_ack`` with cleared data and no sign of reset.
     - Serious
     - The clk_reg side waits one cycle after capture and acknowledges only
       if the asynchronously set root-reset flag stayed clear. Otherwise it
       completes with ``reg_rdata`` 0 and STATUS.ROOT_RESET.
     - ``rst_n`` in each clk_reg cycle of a read and a write (planned)
   * - CH-1
     - The window's trip through both engines ends about 135 root cycles
       after F0, after the next filter pass, so it could not land with its
       round.
     - Serious
     - The window lands one filter pass after its round. Pass n+3 sees W'
       and pass n+4 sees W''.
     - Model and testbench compare coefficients at every filter pass
       (planned)
   * - CH-2
     - One multiplier per bank needed 48 filter and 48 gradient products in
       88 cycles.
     - Serious
     - Two multipliers per bank, one for each coefficient memory.
     - Bank cell count and placed timing (planned)
   * - CH-3
     - Idle frames on their own timer had to hand over to processing frames
       at slot boundaries, a hazard of its own.
     - Minor
     - No idle frames. Register reads use free memory cycles, at least 16
       per frame and every cycle while the line is idle.
     - Acknowledge-time check in the register runs (planned)
   * - CH-4
     - A divider that ran during ``rst_n`` started from an unknown state in
       four-state simulation.
     - Minor
     - The divider is held during ``rst_n`` and starts after it. The half and
       qtr domains get their reset edges after the release, with their clock
       gates forced on.
     - Four-state run from all X (planned)
   * - CH-5
     - Multicycle exceptions on the crossings among the three synchronous
       clocks each needed an enable assertion and left paths relaxed.
     - Minor
     - Every crossing among clk_root, clk_half and clk_qtr is a
       single-cycle registered path timed over one clk_root period, with no
       multicycle path.
     - Crossing report at both corners in both modes (planned)
