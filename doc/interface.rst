=======================
Palomar-FEXT interface
=======================

The block talks to three parties. The receive DSP sends decisions and errors
and takes back FEXT estimates on the line interface, timed by clk_qtr. The
port clock unit supplies clk_root, the alignment pulse ``clk_sync`` and
``rst_n``. The management controller sets the adaptation and reads
coefficients and status over a four-phase register port on clk_reg. This
document gives what you see at these ports, fully enough to check the block
against the reference model. The arithmetic that produces each estimate and
coefficient is in the design plan, section Signal processing.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_root``
     - in
     - 1
     -
     - 1.125 GHz from the port clock unit, source of clk_half and clk_qtr
   * - ``clk_sync``
     - in
     - 1
     - clk_root
     - Realignment pulse for clk_half and clk_qtr
   * - ``rst_n``
     - in
     - 1
     - async
     - Active low, resets the root, half and qtr domains
   * - ``line_dec``
     - in
     - 16
     - clk_qtr
     - Decision code of pair p at [4p+3:4p], level 2d - 15
   * - ``line_err``
     - in
     - 32
     - clk_qtr
     - Slicer error of pair p at [8p+7:8p], two's complement: slicer input
       minus decision, after ``line_est`` is subtracted, in ``line_est`` LSBs
   * - ``line_in_valid``
     - in
     - 1
     - clk_qtr
     - The symbol on ``line_dec`` and ``line_err`` is valid
   * - ``line_block_start``
     - in
     - 1
     - clk_qtr
     - This valid symbol is the first of a block
   * - ``line_est``
     - out
     - 40
     - clk_qtr
     - Estimate of victim i at [10i+9:10i], which the DSP subtracts from its
       slicer input, two's complement, 0 when not valid or while victim i is
       muted
   * - ``line_est_valid``
     - out
     - 1
     - clk_qtr
     - ``line_est`` holds the estimates of one symbol
   * - ``clk_reg``
     - in
     - 1
     -
     - 50 MHz from the management controller, asynchronous to clk_root
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - Active low, resets the clk_reg domain only
   * - ``reg_req``
     - in
     - 1
     - clk_reg
     - Request, four-phase
   * - ``reg_write``
     - in
     - 1
     - clk_reg
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - clk_reg
     - Register address
   * - ``reg_wdata``
     - in
     - 16
     - clk_reg
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - clk_reg
     - Acknowledge, four-phase
   * - ``reg_rdata``
     - out
     - 16
     - clk_reg
     - Read data, valid while ``reg_ack`` is high
   * - ``scan_clk``
     - in
     - 1
     -
     - 100 MHz shift clock
   * - ``scan_mode``
     - in
     - 1
     -
     - 1 in shift and capture, selects scan_clk on every tree and holds the
       three tree gates open
   * - ``scan_en``
     - in
     - 1
     -
     - 1 in shift mode, shift enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - Chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - Chain outputs, tied to 0 in the RTL and connected when the chains are
       stitched

The modes are func (``scan_mode`` 0, ``scan_en`` 0), capture (``scan_mode``
1, ``scan_en`` 0) and shift (``scan_mode`` 1, ``scan_en`` 1). The resets
reach the flops through their synchronizers in every mode, so in capture and
shift you hold ``rst_n`` and ``rst_reg_n`` high. Pulse ``rst_n`` after you
leave scan, because the root clock mux is not glitch-free when ``scan_mode``
changes.
Everything below describes func mode.

Clock alignment
===============

clk_half and clk_qtr are made on the block from clk_root, and every one of
their rising edges coincides with a clk_root rising edge. The port clock unit
aligns clk_qtr to the DSP's clock with ``clk_sync``, which is sampled on
clk_root rising edges. If ``clk_sync`` is sampled high at clk_root edge k,
clk_qtr rises at edges k+8, k+12, k+16 and so on, and clk_half at k+8, k+10
and so on, until the next pulse. A realignment only stretches clk_half and
clk_qtr phases, by at most 3 clk_root cycles in all, and never shortens one.
A pulse that agrees with the current phase changes nothing.

After ``rst_n`` the phase is whatever the counter's reset state gives. You
must pulse ``clk_sync`` once after each ``rst_n`` and before any traffic. A
pulse sampled earlier than the 4th clk_root edge after ``rst_n`` rises may be
ignored.

A pulse that moves the phase is allowed only while the line is idle, that is
after the last valid estimate of the last accepted block has left and before
the next block start. A pulse that agrees with the current phase may come at
any time. The clk_root logic learns the phase of clk_half and clk_qtr from
toggle flops, so a phase-moving pulse during traffic can disturb a transfer
between the clocks that is in flight, and the estimates and coefficients are
not defined after it until the next ``rst_n``.

Line interface
==============

Timing
------

The DSP drives the line inputs shortly after a clk_qtr rising edge and samples
the line outputs just before the next one. The clk_qtr edge meant here is the
clk_root rising edge at the block's ``clk_root`` pin that clk_qtr coincides
with. Inputs must be stable from at most 2.31 ns after that edge until the
next edge. Outputs are stable from 1.246 ns after an edge (3.556 ns less the
DSP's 2.31 ns) and do not change before the next edge. All line inputs are
registered at the pins and all line outputs come straight from flops.

Blocks and framing
------------------

Cycles below are clk_qtr cycles. A block is 16 valid symbols, the first marked
by ``line_block_start``, which is looked at only while ``line_in_valid`` is 1.
Let a block start in cycle s. The block is accepted if all its 16 valid
symbols arrive by cycle s+22 and no other block start arrives in cycles s+1 to
s+21. The next block may start in cycle s+22 or later. Its processing frame
starts in cycle s+23. In steady traffic you space block starts 22 or 23
cycles apart, with 16 valid symbols from each start to the next.

.. list-table:: Framing outcomes
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - 16 valid symbols by s+22, next start at s+22 or later
     - Accepted, estimates out after the output delay
   * - Another block start in s+1 to s+21
     - Framing error. The block is dropped, and the new start begins block 0
       of a new numbering run.
   * - A 17th valid symbol before the next block start, by s+22
     - Framing error. The block is dropped, and valid symbols are ignored
       until the next block start, which begins block 0.
   * - A valid symbol without a block start after the block was accepted
     - Framing error. The accepted block is processed and its estimates go
       out. The stray symbol is ignored, and the next block start begins
       block 0.
   * - Fewer than 16 valid symbols by s+22
     - Framing error. The block is dropped, and the next block start begins
       block 0.
   * - Valid symbols with no block start after reset or a framing error
     - Ignored, no framing error
   * - ``line_block_start`` while ``line_in_valid`` is 0
     - Ignored
   * - Line stops after a block
     - The accepted blocks' estimates all go out, and nothing else is valid

Every framing error sets ``STATUS.FRAME_ERR``. A dropped block's symbols come
out with ``line_est_valid`` 0. A framing error never cuts a running frame or
the estimates of a block already accepted. It does restart block numbering,
so the samples before the new block 0 count as zero, and no update round uses
errors or decisions from two numbering runs. Coefficients are kept across
framing errors.

Estimates
---------

The estimate of every symbol leaves exactly D = 66 clk_qtr cycles after the
symbol's decision entered. D counts edges from the edge at which the input
registers capture the decision to the edge at which the output flops launch
the estimate. If you drive a decision in the cycle after edge e, it is
captured at edge e + 1 and its estimate is launched at edge e + 67 with
``line_est_valid`` 1, so you sample it 67 of your cycles after you drove the
decision. The output therefore replays the input valid pattern 66 cycles
later, valid only for the symbols of accepted blocks. When ``line_est_valid``
is 0, ``line_est`` is 0.

The latency from the cycle in which you drive a block's last decision to the
cycle in which you sample its first estimate is 45 to 52 cycles, depending on
how the block's idle cycles fall, against the limit of 56.

Errors
------

The errors on ``line_err`` that arrive with the valid symbols of block n
belong to the decisions of block n-4, symbol for symbol. With the tightest
admitted valid pattern the error of a symbol is due 15 cycles after the cycle
in which you sample its estimate. If you sample the estimate in cycle k, you
drive the error in cycle k + 15. This is the shortest gap that any admitted
valid pattern leaves with D = 66, because the error is captured at least
82 - D = 16 edges after the estimate is launched. The block uses errors only
from block 6 of a numbering run on, and at 4 banks only those of even blocks,
but you send errors with every valid symbol.

Muting
------

You can take any victim's estimates off the line with the MUTE field of CTRL
(bits [11:8]). While MUTE bit i is 1, victim i's word on ``line_est`` (bits
[10i+9:10i]) is 0. Each word is either the whole estimate or 0, never a mix
of the two. Muting changes nothing else. ``line_est_valid`` keeps the valid
pattern, the other victims' words and the output delay D are unchanged, and
the filter and the coefficient updates run as before on the errors that you
return. ``rst_n`` clears MUTE, and ``rst_reg_n`` leaves it as it is.

A CTRL write changes the pins at a clk_qtr edge, bounded by its acknowledge.
The root side applies the write when it serves the request, before it raises
the acknowledge, and MUTE then passes through one clk_qtr register before the
pins. Every word presented from the first clk_qtr edge after ``reg_ack`` rises
therefore carries the new MUTE. A word presented from the rise of ``reg_req``
up to that edge carries the old or the new value, whole for each victim.

Register port
=============

Handshake
---------

The port is a level four-phase handshake on clk_reg. You raise ``reg_req``
with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and hold them until
``reg_ack`` rises. The block raises ``reg_ack`` with ``reg_rdata`` valid. You
then lower ``reg_req``, and the block lowers ``reg_ack`` at the first clk_reg
edge that samples ``reg_req`` low. A new request may
start once ``reg_ack`` is low. On a write acknowledge ``reg_rdata`` is 0.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 12 10 70

   * - Addr
     - Name
     - Access
     - Contents
   * - 0x00
     - CTRL
     - rw
     - [3:0] step, [7:4] leak (0 means no leakage), [11:8] MUTE, where bit i
       mutes victim i. Reset 0x0043 (step 3, leak 4, no victim muted).
       The reset value is a start value. Set the step and leak for your
       channel, because a leak of 4 holds every coefficient well short of it.
   * - 0x01
     - FREEZE
     - rw
     - [11:0] freeze mask, bit t freezes term t. Reset 0.
   * - 0x02
     - COEF_SEL
     - rw
     - [3:0] word k, [7:4] term t. Reset 0.
   * - 0x03
     - COEF0
     - r
     - Copies the whole 46-bit word W_t[k] into the holding register and
       returns re[15:0]
   * - 0x04
     - COEF1
     - r
     - From the holding register, {im[8:0], re[22:16]}
   * - 0x05
     - COEF2
     - r
     - From the holding register, {2'b0, im[22:9]}
   * - 0x06
     - STATUS
     - r, write 1 to clear
     - [0] FRAME_ERR, sticky. [1] ROOT_RESET, set when a request was
       completed because the root side was reset, sticky. [2] READY, post-reset
       clear done and root side out of reset. [15:8] rounds landed since
       ``rst_n``, low 8 bits.
   * - 0x07
     - ID
     - r
     - 0xFE02, the revision with MUTE. Releases without MUTE read 0xFE01.
   * - others
     -
     -
     - Read 0, writes ignored

Bits of a register that the table does not name read 0 and ignore writes. A
register of access r ignores writes, and a write to COEF0 copies nothing. A
write to STATUS clears FRAME_ERR where bit 0 is 1 and ROOT_RESET where bit 1 is
1, and changes nothing else. CTRL, FREEZE, COEF_SEL, FRAME_ERR, the round count
and the holding register are in the clk_root domain and are reset by
``rst_n``. ROOT_RESET is in the clk_reg domain and is reset by ``rst_reg_n``.

Coefficient word k packs bins like a spectrum. Word 0 holds bin 0 in re and
bin 16 in im, and word k holds bin k for k = 1 to 15. To read a coefficient,
write COEF_SEL, then read COEF0, COEF1 and COEF2 in that order. COEF1 and
COEF2 return parts of the word that the last COEF0 read copied, whatever
updates come in between. Before the first COEF0 read after ``rst_n`` they
return 0. A COEF0 read with a term of 12 to 15 loads 0 into the holding
register and returns 0. After ``rst_n`` every coefficient reads 0.

The step, leak and freeze mask of a round are sampled once, at the start of
its round frame, and a frozen term is neither updated nor windowed in that
round.

Acknowledge time
----------------

Every access goes through the clk_root side. The clk_reg side forwards a
request at the first clk_reg edge that samples ``reg_req`` high while the
root side is out of reset and READY and the previous acknowledge has left its
synchronizer. The last condition delays by one cycle a request that you raise
as soon as ``reg_ack`` falls. Counted from the forwarding edge f:

* The root side answers within 53 clk_root cycles for a COEF0 read: 3 cycles
  of request synchronizer, 1 to decode, at most 44 waiting for a free cycle
  of the memory and 5 for the read. Any other access is answered within 4
  clk_root cycles. The answer therefore reaches the clk_reg side before edge
  f + 3, or f + 1 for any other access.
* The acknowledge synchronizer takes 2 edges, or 3 when the first sample
  resolves low.
* 1 edge captures the read data.
* 1 edge checks that the root side was not reset and raises ``reg_ack``.

``reg_ack`` therefore rises at most 7 clk_reg cycles after edge f for a COEF0
read and at most 5 for any other access, that is at most 8 cycles after the
first edge that samples ``reg_req`` high. The wait of 44 clk_root cycles is a
memory busy with a round, whose reads and writes leave no free cycle for that
long. While the line is idle every memory cycle is free, so reads with the
line idle meet the same bound. READY is seen by the clk_reg side at most 5
clk_reg cycles after ``rst_n`` rises, and READY reads as 1 in every access
that is served normally.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - COEF0 read against an update or window write of the same word
     - Returns the value before or after that write, order free. All 46 bits
       come from one instant.
   * - COEF1 or COEF2 read after the word changed
     - Returns the part of the word that the last COEF0 read copied
   * - CTRL or FREEZE write during a round
     - The round uses the values at the start of its round frame (block
       start + 23 of block n+2). A write acknowledged before that cycle
       applies to the round. A write first sampled after it applies from the
       next round. A write in flight across it applies to this round or the
       next, order free.
   * - CTRL write that changes MUTE during a block's estimates
     - Takes effect at a clk_qtr edge as given in Muting, whatever the
       round. Only the step and leak wait for a round frame.
   * - FREEZE change between a round and its window
     - The window follows the round's sampled mask
   * - COEF_SEL write followed by a COEF0 read
     - The read uses the written selection, since the write is acknowledged
       first
   * - STATUS clear in the same cycle as a new framing error or a new
       reset completion
     - The bit stays set. FRAME_ERR is set within 2 clk_qtr cycles after the
       edge that captures the symbol that makes the error, and a STATUS clear
       acts when the root side serves the write, before ``reg_ack`` rises.
   * - STATUS read during a round frame
     - The round count before or after that round, order free. A round's
       writes and its count land within 44 clk_qtr cycles after its round
       frame starts, and its window's writes within 30 clk_qtr cycles after
       its window frame starts.
   * - Register read while the line is idle
     - Served within the acknowledge time above
   * - ``clk_sync`` during traffic
     - No effect if it agrees with the current phase. A phase-moving pulse is
       allowed only while the line is idle (see Clock alignment).
   * - Request pending when ``rst_n`` falls
     - The clk_reg side sees the reset at edge r, the second clk_reg edge
       after ``rst_n`` falls, or the third when the first edge comes too
       soon after the fall to sample it. Up to edge r the port runs as
       without a reset, so a request whose ``reg_ack`` rises before edge r
       completes with the data that the root side served before the reset.
       At edge r a request that was forwarded and not yet acknowledged is
       completed with ``reg_rdata`` 0 and ROOT_RESET set, and a write
       completed this way has no effect after the reset. A request not yet
       forwarded at edge r is held with ``reg_ack`` low until the root side
       is out of reset and READY, and is then served against the reset
       state, with ``reg_ack`` high within 13 clk_reg cycles after ``rst_n``
       rises.
   * - Request pending when ``rst_reg_n`` falls
     - ``reg_ack`` goes low and the request is dropped. A read's result is
       discarded, and a write already forwarded may or may not take effect,
       order free. The root side never answers a dropped request later.
   * - Framing error during a round
     - Rounds whose round frame has started land. A round whose round frame
       would follow the error is skipped, and a window whose window frame
       would follow it is dropped. A frame that starts in the cycle of the
       error counts as started.

Resets
======

Each reset is asserted asynchronously and released through a synchronizer on
each clock it clears. No port accepts a transfer while the logic behind it is
in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - 32 clk_root cycles and 3 clk_reg cycles
     - Resets the root, half and qtr domains. ``line_est`` and
       ``line_est_valid`` are 0 within one clk_root period, with no clock
       edge needed. The clocks run on for the
       first 8 clk_root edges of the reset and then stop, so clk_root,
       clk_half and clk_qtr stay low inside the block until the reset ends
       and restart together after it. Blocks in
       flight are dropped and numbering restarts. CTRL, FREEZE, COEF_SEL, the
       holding register, FRAME_ERR and the round count return to their reset
       values, and every coefficient is cleared to 0 after the release. The
       clk_reg domain is not reset. A request in flight is completed with
       ``reg_rdata`` 0 and ROOT_RESET, and new requests wait for READY.
   * - ``rst_reg_n``
     - 4 clk_reg cycles
     - Resets the clk_reg domain. ``reg_ack`` is 0, the handshake returns to
       idle, ROOT_RESET is cleared and a pending request is dropped, and the
       root side never answers it later. The registers, coefficients and line
       interface carry on unchanged.

``line_est`` and ``line_est_valid`` are 0 from at most one clk_root period
(888.9 ps) after ``rst_n`` falls until the first estimates of a new block.
They fall without any clock edge, at power-up too, and their fall is
asynchronous to clk_qtr, so you must not use the word that the DSP samples
in the cycle in which ``rst_n`` falls. In release 1.0, which has no output
clamp, the outputs were cleared only at the first clk_qtr edge of the reset
and were unknown at power-up until the first clk_qtr edge after ``rst_n``
rose. Line inputs are ignored up to the 11th clk_root edge after ``rst_n``
rises and sampled from the 12th, which is the first clk_qtr edge after the
qtr domain's reset is released.

.. list-table:: First access after each reset
   :header-rows: 1
   :widths: 26 74

   * - Access
     - Outcome
   * - Register request in the first clk_reg cycle after ``rst_n`` rises
     - Held with ``reg_ack`` low until READY, then served. Reads return reset
       values and coefficients read 0. ``reg_ack`` rises within 13 clk_reg
       cycles after ``rst_n`` rises.
   * - Block start in the first clk_qtr cycle after ``rst_n``
     - You first pulse ``clk_sync``. A block start in the first clk_qtr cycle
       after the realigned edge k+8, and at least 16 clk_root cycles after
       ``rst_n`` rises, is accepted as block 0.
   * - Register request in the first clk_reg cycle after ``rst_reg_n`` rises
     - Forwarded once the clk_reg domain has left reset (2 clk_reg edges
       after ``rst_reg_n`` rises, 3 if the release resolves late) and has
       seen READY again through its synchronizer (2 more edges). ``reg_ack``
       rises within 13 clk_reg cycles after ``rst_reg_n`` rises.
   * - Line traffic across ``rst_reg_n``
     - Unaffected
