=========================
Palomar-FEXT design plan
=========================

Palomar-FEXT cancels far-end crosstalk (FEXT) for one 2.5GBASE-T receive
port. For each of the four pairs the receive DSP sends a PAM16 decision and a
slicer error every symbol and takes back a FEXT estimate. The block collects
16 decisions per pair, transforms them with a 32-point real overlap-save
transform, multiplies the spectra by the 12 off-diagonal terms of the 4x4
coupling matrix, sums per victim and transforms back. The coefficients adapt
by frequency-domain block LMS with leakage, and every update round windows one
term back to 16 taps.

The design is one flat level ``fext`` on ASAP7, signed off at the slow corner
(SS, 0.63 V, 100 C) with clk_root at 1.125 GHz. Its size is set by
``NUM_BANKS`` in ``rtl/fext_pkg.sv``, the number of complex multiply banks.
The RTL is built and verified at 4 banks, the setting that the first
synthesis kept (see Size). This plan also describes 5 to 8 banks, and the
reference model runs at any of them.

Data flow
=========

.. code-block:: text

   line (clk_qtr)      engines (clk_half)         banks (clk_root)
   --------------      ------------------         ----------------
   fext_line_rx  --->  fext_fwd_xform  ---+--->   fext_xbar ---> fext_bank x NUM_BANKS
     decision window    DEC, ERR, WIN jobs |            ^            |   u_coef_a, u_coef_b
     u_err_buf --------> (transpose)       +--> fext_hist            |
                                               u_hist_lo/hi ---------+
   fext_line_tx  <---  fext_inv_xform  <-------- fext_xbar <---------+
     u_est_buf   <----  EST, WIN jobs
                              |  window taps
                              +------------> fext_fwd_xform (WIN job)

A block's decisions enter ``fext_line_rx`` on clk_qtr, where a 48-symbol
window per pair lets the forward engine read block n while block n+1 arrives.
Errors of the blocks that feed update rounds go into ``u_err_buf``. Once a
block is complete its processing frame starts. The forward engine transforms
the four pairs' decisions (DEC jobs) and, in round frames, the four victims'
errors (ERR jobs). The crossbar hands each bin word to the bank that owns it,
and ``fext_hist`` keeps the aggressor spectra that later rounds need. The
banks form the filter sums, send them to the inverse engine as EST jobs, and
in round frames run the coefficient update. The inverse engine gathers the
four victims' estimates into ``u_est_buf``, from which ``fext_line_tx``
replays them to the DSP at a fixed delay. The term being windowed travels from
its bank through the inverse engine and back through the forward engine (WIN
jobs) and is written one frame later.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 14 68

   * - Module
     - Clock
     - Job
   * - ``fext_line_rx``
     - clk_qtr
     - Input registers at the pins, framing and framing errors, decision
       window of 48 symbols per pair, error-buffer writes
   * - ``fext_line_tx``
     - clk_qtr
     - Replays the valid pattern of accepted blocks after the output delay,
       reads the estimate buffer, output flops at the pins
   * - ``fext_fwd_xform``
     - gated clk_half
     - 32-point real forward transform, one job every 4 half cycles, 16 x
       32-bit transpose of the error words, held window taps
   * - ``fext_inv_xform``
     - gated clk_half
     - Inverse transform, estimate gather (480 bits) and whole-word writes of
       the estimate buffer, window taps
   * - ``fext_xbar``
     - clk_root
     - Routes engine words to banks and bank sums to the inverse engine,
       registered at both ends
   * - ``fext_hist``
     - clk_half write, clk_root read
     - History slot addressing and write order
   * - ``fext_bank``
     - gated clk_root
     - Two coefficient memories, two complex multipliers, victim sums,
       round operands, update pipeline, held window words, register reads
   * - ``fext_seq``
     - clk_root
     - Frame detection, job starts, round and window flags, round settings,
       clock-gate enables
   * - ``fext_regs``
     - clk_reg and clk_root
     - Four-phase register port, registers, coefficient holding register
   * - ``fext_phase``
     - clk_root
     - ``ph_half`` and ``ph_qtr`` from toggle flops in the slow domains
   * - ``fext_clkgen``, ``fext_rstgen``
     - all
     - Clock muxes, clock gates and their counter, ``clk_sync`` alignment,
       reset synchronizers

Macros, clock gates, clock muxes and synchronizers are used only through the
wrappers ``fext_sram_32x46``, ``fext_rf_32x46``, ``fext_rf_64x64``,
``fext_clock_gate``, ``fext_clock_mux`` and ``fext_sync``.

Signal processing
=================

Every rule in this section is bit exact. The reference model and the RTL must
agree on every estimate and every coefficient word.

Symbols and framing
-------------------

Pairs are numbered p = 0 to 3. A decision code d (4 bits) stands for the odd
level L = 2d - 15. Errors are 8-bit two's complement and estimates are 10-bit
two's complement. Cycles in this section are clk_qtr cycles counted at the
input registers.

``line_block_start`` marks the first valid symbol of a block and is looked at
only while ``line_in_valid`` is 1. A block is 16 valid symbols. Let a block
start in cycle s. It is accepted when all 16 of its valid symbols have arrived
by cycle s+22 and no other block start arrives in cycles s+1 to s+21. A start
in cycle s+22 or later begins the next block. In that case cycle s+22 carries
the next block's first symbol, so the block's own 16 symbols lie in s to s+21.

Any other pattern is a framing error:

* a block start in cycles s+1 to s+21,
* a 17th valid symbol before the next block start,
* fewer than 16 valid symbols by cycle s+22.

A framing error drops the block in progress, sets the sticky status bit
``FRAME_ERR`` and restarts block numbering. A start that caused the error is
itself the start of a new block. After any other framing error, valid symbols
are ignored until the next block start. A valid symbol without a block start
that arrives after its block was accepted also counts as a framing error. The
accepted block keeps its frame and its estimates in that case, because a
running frame is never cut.

An accepted block's processing frame starts in cycle s+23 (``frame_start``,
one clk_qtr cycle). Consecutive block starts are at least 22 cycles apart, so
frames are at least 22 clk_qtr cycles (88 clk_root cycles) apart whatever the
valid pattern inside each block. An evenly spread pattern (64 valid symbols in
every 90 clk_qtr cycles) gives 22 or 23 cycles, that is 88 or 92 root cycles. The
workload run, which mixes the admitted patterns, takes 88 to 89 root cycles
per block on average.

Block numbering
---------------

Blocks are numbered 0, 1, 2 and so on from the first accepted block after
``rst_n`` or after a framing error. The span of blocks between two framing
errors is a numbering run. The rules below only compare block numbers with
small constants, so the hardware keeps a counter of at least 4 bits that
saturates at 15, plus the parity of the true number. Samples of a block before
block 0 count as level 0.

Forward transform
-----------------

The forward transform of pair p for block n takes 32 real samples s[0..31]:
the levels of the 16 decisions of block n-1 (s[0..15], oldest first), then
those of block n (s[16..31]). The error transform E_i(n) of victim i takes
s[0..15] = 0 and s[16..31] = the 16 errors of pair i that arrived with the
valid symbols of block n, in order.

All arithmetic is exact integer arithmetic except where the two rounding
functions appear::

   rnd14(v) = (v + 8192) >>> 14
   rnd1(v)  = (v + 1) >>> 1
   cmul14(a, T) = ( rnd14(a.re*T.re - a.im*T.im), rnd14(a.re*T.im + a.im*T.re) )

The twiddles are 16-bit integers, rounded half away from zero and tabulated in
``fext_pkg`` as ``T16_RE``, ``T16_IM``, ``T32_RE`` and ``T32_IM``::

   T16[e] = ( round(16384 cos(2 pi e/16)), round(-16384 sin(2 pi e/16)) )   e = 0..15
   T32[k] = ( round(-16384 sin(2 pi k/32)), round(-16384 cos(2 pi k/32)) )   k = 0..16

T32[k] is 16384 (-j) exp(-j 2 pi k/32). The forward transform FWD(s) is:

1. Pack pairs of samples, z[m] = s[2m] + j s[2m+1] for m = 0 to 15.
2. First radix-4 stage, exact, for m2 = 0..3 and k1 = 0..3:
   A1[m2][k1] = sum over m1 = 0..3 of z[4 m1 + m2] (-j)^(m1 k1).
3. Twiddle, B1[m2][k1] = A1[m2][k1] when m2 k1 = 0, else
   cmul14(A1[m2][k1], T16[m2 k1]).
4. Second radix-4 stage, exact, for k1 = 0..3 and k2 = 0..3:
   Z[k1 + 4 k2] = sum over m2 = 0..3 of B1[m2][k1] (-j)^(m2 k2).
5. Real split for k = 1 to 15, with Zc = conj(Z[16-k]):
   F = Z[k] + Zc, G = Z[k] - Zc, H = cmul14(G, T32[k]) and
   X[k] = ( rnd1(F.re + H.re), rnd1(F.im + H.im) ).
6. Bins 0 and 16, exact, X0 = Z[0].re + Z[0].im and X16 = Z[0].re - Z[0].im.

The result is 16 complex bin words. Word k holds bin k for k = 1 to 15, and
word 0 holds the two real bins as (re = X0, im = X16).

Inverse transform
-----------------

The inverse transform INV(Y) takes 16 words in the same packing, word 0 being
(Y0, Y16), and gives 32 real samples:

1. For k = 1 to 15, with Yc = conj(Y[16-k]): Fi = Y[k] + Yc, Gi = Y[k] - Yc
   and Zi[k] = Fi + cmul14(Gi, conj(T32[k])), where conj(T) = (T.re, -T.im).
   For k = 0, exactly, Zi[0] = (Y0 + Y16, Y0 - Y16).
2. zi = conj(DFT16(conj(Zi))), where DFT16 is steps 2 to 4 of the forward
   transform with the same rounding.
3. y2[2m] = zi[m].re and y2[2m+1] = zi[m].im, then
   y[n] = (y2[n] + 16) >>> 5 for n = 0 to 31.

Spectra, filter and estimates
-----------------------------

The aggressor spectrum X_p(n) is sat16 of every component of FWD of the
decision samples, and E_i(n) is sat16 of FWD of the error samples. Term t
joins victim i to aggressor j (j differs from i), with t = 3i + j when j < i
and t = 3i + j - 1 otherwise.

.. list-table:: Term numbering
   :header-rows: 1

   * - Victim i
     - Aggressor 0
     - Aggressor 1
     - Aggressor 2
     - Aggressor 3
     - Memory
   * - 0
     -
     - 0
     - 1
     - 2
     - A
   * - 1
     - 3
     -
     - 4
     - 5
     - A
   * - 2
     - 6
     - 7
     -
     - 8
     - B
   * - 3
     - 9
     - 10
     - 11
     -
     - B

Each term W_t is 16 complex words of 23-bit components, packed like a
spectrum. The filter for block n forms, for victim i and word k::

   S      = sum over j != i of P(W_t[k], X_j(n)[k])
   Y_i[k] = ( sat19((S.re + 2048) >>> 12), sat19((S.im + 2048) >>> 12) )

P is the full complex product for k = 1 to 15. For word 0 it is element-wise,
(w.re x.re, w.im x.im), because both parts are real bins. With
y = INV(Y_i), the estimate of symbol m of block n for victim i is
sat10(y[16 + m]). Samples 0 to 15 are the overlap and are discarded.
While victim i is muted (see `Muting`_) its estimates leave the block as 0,
and nothing else in this section changes.

Error alignment
---------------

The errors that arrive with block n belong to the decisions of block n-4. The
gradient therefore pairs E(n) with X(n-4). The DSP delays each victim to match
the fixed output delay, so it returns every error four blocks after the
decision. The time this leaves the DSP is derived in `Output delay, latency
and turnaround`_.

Update rounds and the loop rule
-------------------------------

A round is formed from error block n when n is even, n >= 6, and processing
frame n+2 happens in the same numbering run. The first round pairs E(6) with
X(2), the first stored spectrum whose window holds only framed decisions.
Rounds are numbered r = 0, 1, 2 and so on in the order they land. r counts
across framing errors and restarts only at ``rst_n``.

The step (4 bits), the leak (4 bits, 0 for none) and the freeze mask (12 bits)
of round r are sampled once, at the start of processing frame n+2, and hold
for the whole round and its window. For every term t that is not frozen, and
every word k::

   G  = E_i(n)[k] * conj(X_j(n-4)[k])        word 0 element-wise (e.re x.re, e.im x.im)
   W' = sat23( W + rs(G, step) - (leak == 0 ? 0 : rs(W, leak)) )   per component
   rs(v, s) = (s == 0) ? v : (v + (1 << (s-1))) >>> s

A frozen term keeps its value. The loop rule is exact: the round from error
block n lands after filter pass n+2 has read the coefficients and before
filter pass n+3. Pass n+2 sees none of it and pass n+3 sees all of it. An
update formed from a block's errors therefore reaches the coefficients before
the filter pass of the third block after it.

Window
------

Round r also windows term tw = r mod 12, unless tw is frozen in round r. With
V = W'_tw after the update::

   inverse input word k = ( sat19(rs(V.re, 4)), sat19(rs(V.im, 4)) )
   taps  = INV(inverse input), taps 16..31 set to 0
   U     = FWD(taps)                         no sat16, 24-bit words
   W''[k] = ( sat23(U.re << 4), sat23(U.im << 4) )

W'' lands after filter pass n+3 and before filter pass n+4, so pass n+3 sees
W' and pass n+4 sees W''. If processing frame n+3 does not happen in the same
numbering run, the window is dropped and W' stays.

The shift by 4 brings a 23-bit term into the 19-bit range that the inverse
engine takes from the filter, and the shift back restores its scale.

Both engines take inputs of at most 19 bits and widen every internal word by
the growth of its stage: 2 bits for each radix-4 sum of four words, 1 bit for
a twiddle product (a rotation can grow a component by up to sqrt 2), and 1 bit
for each sum of two words in the real split. No input of 19 bits can
therefore overflow either engine, whatever its values, and only the output
rules (sat16, sat19, sat10) limit a result.

* The forward engine carries 22 bits after the first radix-4 stage, 24 bits
  out of the 16-point core, 25 and 26 bits in G and F of the split, up to 29
  bits in the sum that forms F + H, and 27 bits in the bin words. DEC and ERR
  outputs are sat16. A WIN output is passed as the low 24 bits of the bin
  word, which is exact because a window job has 16 taps of 19 bits and 16
  zeros, so every component of U is at most 16 x 2^18 = 2^22. The shift back
  goes through sat23.
* The inverse engine carries 21 bits in Fi and Gi, 22 bits in Zi (at most
  2^19 (1 + sqrt 2), about 1.27M), 25 bits after the first radix-4 stage and
  27 bits out of the second, which holds y2 for any 19-bit input. The output
  rounding then gives y, which sat19 (window taps) or sat10 (estimates) limits.
* Spectra stay far inside 16 bits (at most 32 x 15 = 480 for decisions and
  16 x 128 = 2048 for errors), so sat16 never fires on legal inputs. It is
  part of the rule all the same.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 32 20 48

   * - Quantity
     - Format
     - Rule
   * - Decision level
     - 5-bit signed
     - 2d - 15, odd, -15 to 15
   * - Error, estimate
     - 8-bit, 10-bit signed
     - Estimate sat10 of y[16+m]
   * - Spectra X, E
     - 16-bit complex
     - sat16 per component
   * - Forward engine words
     - up to 29-bit complex, outputs 24-bit
     - Exact except rnd14 and rnd1
   * - Inverse engine words
     - up to 27-bit complex
     - Exact except rnd14 and the output rounding
   * - Filter sum S
     - 40-bit complex
     - Three products of 23 x 16 bits
   * - Inverse input Y, window input
     - 19-bit complex
     - sat19
   * - Gradient G
     - 33-bit complex
     - Product of two 16-bit words
   * - Coefficient W
     - 23-bit complex, one 46-bit word
     - sat23, re in bits 22:0, im in bits 45:23
   * - Window taps
     - 19-bit real
     - sat19 of y[0..15]

Bin packing and memory addressing
---------------------------------

Bank b holds the bin words k with k mod ``NUM_BANKS`` = b, and its local bin
is q = k div ``NUM_BANKS``. Each bank holds at most
B = ceil(16 / ``NUM_BANKS``) words per term. Memory ``u_coef_a`` holds terms 0
to 5 (victims 0 and 1) and ``u_coef_b`` holds terms 6 to 11 (victims 2 and 3),
at address (t mod 6) x B + q.

.. list-table::
   :header-rows: 1

   * - NUM_BANKS
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Words per term per bank, B
     - 4
     - 4
     - 3
     - 3
     - 2
   * - Words used per memory (of 32)
     - 24
     - 24
     - 18
     - 18
     - 12

The engines exchange 4 words per clk_half cycle. In bin cycle q (0 to 3) of a
job, lane b carries word k = 4q + b, and the crossbar delivers it to bank
k mod ``NUM_BANKS``. At 4 banks lane b feeds bank b and every bank sees one
word per clk_half cycle.

A history word holds two bins of one pair. ``u_hist_lo`` holds
{word(4q+1), word(4q)} and serves the banks whose words have k mod 4 of 0 or
1. ``u_hist_hi`` holds {word(4q+3), word(4q+2)} and serves the others. The
history address is {slot[1:0], pair[1:0], q[1:0]}. The error buffer address
is {half, symbol[3:0]}, and the estimate buffer address is
{frame_half, symbol[3:0]}, where frame_half toggles with every accepted block
and is not reset by framing errors. Word formats on the buses are given in
the table below.

.. list-table:: Bus and memory words
   :header-rows: 1

   * - Word
     - Layout
   * - X and E words
     - re[15:0], im[31:16]
   * - Inverse inputs (Y, window)
     - re[18:0], im[37:19]
   * - Forward outputs
     - re[23:0], im[47:24]
   * - Coefficient
     - re[22:0], im[45:23]
   * - Error buffer
     - {14'b0, err3, err2, err1, err0}, pair p at [8p+7:8p]
   * - Estimate buffer
     - {6'b0, est3, est2, est1, est0}, victim i at [10i+9:10i]

Round cadence
-------------

From 4 to 7 banks, rounds are formed from even error blocks only. Only even
spectra enter the history, at slot (n/2) mod 4, and only even error blocks
from block 4 on enter the error buffer, at half (n/2) mod 2. Each stays there
for four blocks, which covers its whole lifetime. Blocks 0 and 2 of a run are
not written, because no round uses them and a doubled start could otherwise
begin a new run whose block 0 or 2 overwrites the half that a round frame of
the old run is still loading. Frame b of a numbering run is:

* a round frame when b is even and b >= 8, landing the round from error block
  n = b - 2 with X(b - 6),
* a window frame when b is odd, b >= 9, and frame b - 1 of the same run was a
  round frame.

At 8 banks a round is formed from every error block n >= 6. Every frame from
block 8 on is a round frame, and every frame from block 9 on is also a window
frame. These things change:

* Every spectrum enters the history at slot n mod 4 and every error block
  from block 4 on enters the error buffer at half n mod 2.
* A round's operands are read in frame n instead of frame n+2. The error
  buffer load and the ERR jobs of block n run in frame n, and X(n-4) is read
  from slot n mod 4 before X(n) overwrites it. Each bank holds E and X for its
  two bins (512 bits per round) from frame n until the round lands in frame
  n+2.
* Each memory has 12 filter reads, 12 read-modify-writes and 2 window writes
  per frame. The window words are written after that frame's read-modify-writes.
* The forward engine carries DEC, ERR and WIN jobs in every frame, 36 of its
  44 half cycles.

The loop rule and the window rule are the same at every bank count.

Schedule
========

Frame and engine jobs
---------------------

The sequencer sees ``frame_start`` in the root domain and starts the frame's
jobs. Times below are clk_half cycles h, or clk_root cycles, from that point.
Engines and banks are driven by the tags that travel with the data, so the
sequencer only starts jobs. The forward engine has a latency of 13 clk_half
cycles (``FWD_LAT``) and the inverse engine 15 (``INV_LAT``), from a job's
first input cycle to its first output cycle.

* DEC jobs of pairs 0 to 3 take their inputs in h = 4p to 4p+3, in every
  frame. The engine reads 8 levels per cycle straight from the decision
  window.
* In round frames the 16 error words of block n are read into the transpose
  in h = 0 to 15, and ERR jobs of victims 0 to 3 follow in h = 16+4i to
  19+4i.
* A WIN job takes the 16 taps from the inverse engine's window output. The
  forward engine holds the taps and starts the WIN job only when no command
  job runs, and it queues one command that arrives while a WIN job runs and
  starts it when the WIN job's four input cycles end. Command jobs therefore
  keep priority, and a window never collides with DEC or ERR jobs whatever
  the frame spacing. A queued command starts at most 3 half cycles late. At
  4 banks the WIN job normally falls in the window frame after its DEC jobs,
  and a window frame has no ERR jobs.

The banks run in lockstep. F0 is the cycle in which a bank's 16th X word
arrives, 31 half cycles (62 root cycles) after the frame start. Cycles below
are root cycles from F0.

* Filter pass, 48 products in order victim i, local bin q, aggressor j:
  ``u_coef_a`` is read in F0 to F0+23 (victims 0 and 1) and ``u_coef_b`` in
  F0+24 to F0+47 (victims 2 and 3).
* As soon as a victim's sums are complete, its 4 words go to the inverse
  engine as one EST job of 4 clk_half cycles.
* In round frames the bank loads X(n-4) for its local bins of all four pairs
  from the history (16 words) and takes E(n) from the ERR jobs. It then does
  24 read-modify-writes per memory, reading ``u_coef_a`` from F0+24 and
  ``u_coef_b`` from F0+48. Reads are on even offsets and writes on odd
  offsets from the memory's start. A write lands 5 cycles after its read: the
  memory's own read cycle, the read register at its pins, two update stages
  and the register at its data pins. The last write is at F0+75 for
  ``u_coef_a`` and F0+99 for ``u_coef_b``. The last writes of ``u_coef_b``
  therefore land in the next frame (F0 at F0+88 at the earliest), before that
  frame's ``u_coef_b`` filter reads from its F0+24. The windowed term goes
  first in its memory.
* After the read-modify-write of the windowed term and after the frame's last
  EST job, the bank sends sat19(rs(W', 4)) of its words as a WIN job.
* The window return (4 words of 46 bits per bank) is held in the bank. It is
  written from F0+50 of the next processing frame, after that frame's filter
  reads, or on arrival if that is later, provided the sequencer flags that
  frame as this round's window frame. Otherwise it is dropped. A term frozen
  in the round is neither sent nor written.
* After ``rst_root`` the bank clears all 32 words of both memories (32 cycles)
  and raises ``clear_done``.

Each bank has two complex multipliers, shared by the two memories. The filter
multiplier (23 x 16 bits) forms the 48 filter products in F0 to F0+47, from
``u_coef_a`` and then ``u_coef_b``. The gradient multiplier (16 x 16 bits)
forms the 48 gradient products of a round, those for ``u_coef_a`` on odd
cycles and those for ``u_coef_b`` on even cycles, so the two memories'
updates overlap from F0+48 on without meeting. A single multiplier would
need 96 products in an 88-cycle frame.

Slot table
----------

The table gives the load on each resource in one frame at 4 banks, against
its capacity in frames of 88 and 92 root cycles. A frame of 92 cycles has 4
more idle root cycles (2 half cycles, 1 qtr cycle) and nothing else changes.

.. list-table::
   :header-rows: 1
   :widths: 22 40 12 13 13

   * - Resource (clock)
     - Use per frame
     - Load
     - Capacity at 88
     - Capacity at 92
   * - Forward engine (half)
     - DEC 16, ERR 16 in round frames, WIN 4 in window frames
     - 32
     - 44
     - 46
   * - Inverse engine (half)
     - EST 16, WIN 4 per round
     - 20
     - 44
     - 46
   * - Bank filter multiplier (root)
     - 48 filter products
     - 48
     - 88
     - 92
   * - Bank gradient multiplier (root)
     - 48 gradient products in round frames
     - 48
     - 88
     - 92
   * - ``u_coef_a`` (root)
     - filter reads F0 to F0+23, read-modify-writes F0+24 to F0+75 (48
       accesses), window writes from F0+50 in window frames
     - 72
     - 88
     - 92
   * - ``u_coef_b`` (root)
     - filter reads F0+24 to F0+47, read-modify-writes F0+48 to F0+99
       (48 accesses), window writes from F0+50 in window frames
     - 72
     - 88
     - 92
   * - History write, each memory (half)
     - 16 words of DEC output in even frames
     - 16
     - 44
     - 46
   * - History read, each memory (root)
     - 16 reads of X(n-4) in round frames, from 32 root cycles after the
       frame start, done before F0+24
     - 16
     - 88
     - 92
   * - Error buffer write (qtr)
     - one word per valid symbol of an even block from block 4 on
     - 16
     - 22
     - 23
   * - Error buffer read (half)
     - 16 reads into the transpose in round frames
     - 16
     - 44
     - 46
   * - Estimate buffer write (half)
     - 16 whole words after the gather
     - 16
     - 44
     - 46
   * - Estimate buffer read (qtr)
     - one word per valid symbol
     - 16
     - 22
     - 23

Register reads use whatever cycles the addressed memory has free. A window
frame at 4 banks has no read-modify-writes, so the window writes never meet
them. Because a round's reads and writes interleave, a memory is busy in
every cycle from F0+28 to F0+71 (``u_coef_a``) or from F0+52 to F0+95
(``u_coef_b``) of a round frame. This 44-cycle run is the longest wait of a
register read. Each memory has at least 16 free cycles in every frame of 88
cycles and is free in every cycle while the line is idle. The estimate timing
therefore never depends on updates or register traffic.

The operand lifetimes follow from the frame numbers. X(b-6) is written in
frame b-6, read in frame b and overwritten in frame b+2. The errors of block
b-2 are written while block b-2 arrives and read in h = 0 to 15 of frame b.
Block b+2 writes the same half, and its first symbol comes at least 21 clk_qtr
cycles after frame b starts. A new run after a framing error writes nothing
into the error buffer before its block 4. The decision window holds blocks
n-1, n and n+1. Block n+2 overwrites block n-1 at least 21 cycles after frame
n starts, while the DEC jobs finish reading within 10, a command delayed by a
WIN job included. The estimate buffer half of block n is overwritten by block
n+2 at least 26 clk_qtr cycles after its last read.

Window path
-----------

The window of a round crosses both engines once. The WIN job leaves the bank
about 65 root cycles after the round frame's F0, and the taps leave the
inverse engine 15 half cycles later. The forward engine starts the WIN job as
soon as no command job runs, and its output reaches the bank about F0+130.
The next frame's F0 comes at F0+88 at the earliest, so the return is written
from that frame's F0+50 on (F0+138 or later), or on arrival if the WIN job
had to wait behind commands. This is why the window lands one filter pass
after its round. The window frame has no read-modify-writes, so the held
words can wait for any later cycle before the next filter pass.

Output delay, latency and turnaround
------------------------------------

The estimate of every symbol leaves the block exactly D clk_qtr cycles after
the symbol's decision entered it. D counts clk_qtr edges from the edge at
which the input registers capture a decision to the edge at which the output
flops launch its estimate, and D = ``EST_DELAY_QTR`` = 66 in ``fext_pkg``. The
DSP drives a decision after one edge and samples an estimate before the next,
so it samples the estimate of a decision driven in its cycle c in cycle
c + D + 1 = c + 67. The line output replays the input valid pattern D cycles
later, valid only for symbols of accepted blocks.

D must cover the path to the first symbol of a block. From the frame start
(block start + 23) the path to symbol 0 is:

.. list-table::
   :header-rows: 1

   * - Step
     - clk_half cycles
   * - Frame start into the root domain, first DEC input
     - 2
   * - Three more DEC jobs, to the last job's first input
     - 12
   * - Forward latency
     - 13
   * - Last job's four output words and the crossbar, to F0
     - 4
   * - Filter pass, to the first input of victim 3's EST job
     - 29
   * - Inverse latency, to the first estimate-buffer write
     - 15
   * - Write of symbol 0
     - 1
   * - Total, symbol 0 written
     - 76, 38 clk_qtr cycles

``fext_line_tx`` reads symbol 0 in cycle D - 2 after its capture, 41 cycles
after the frame start, so the buffer's read edge comes 84 half cycles after
the frame start and 8 half cycles after the write. A command held behind a
WIN job takes at most 3 of them, and the rest is margin. Later symbols are
written one half cycle apart and are due at least one qtr cycle apart, so
symbol 0 is the binding one. A late write would show as a wrong estimate at
the pins, where the testbench compares every symbol with the model.

A block's 16 valid symbols span 15 to 22 cycles. The latency from the cycle
in which the DSP drives a block's last decision to the cycle in which it
samples the block's first estimate is D + 1 minus that span, 45 to 52 cycles.
The largest, 52, is inside the limit of 56 and is the figure that the
workload run reports.

The error of symbol m of block n-4 arrives with symbol m of block n. Symbol m
(m >= 1) of a block can arrive as late as 7 cycles after its place in a
gap-free block, but only if the block's last symbol is in s+22, which pushes
the next block start to s+23 at the earliest. The four blocks between the
two symbols then take at least 23 + 3 x 22 = 89 cycles, and the shortest time
from a decision's capture to its error's capture is 89 - 7 = 82 cycles (with
the next start at s+22 the symbol is at most 6 late, 88 - 6 = 82). The
estimate is launched D cycles after the decision's capture, so the error is
captured at least 82 - D = 16 clk_qtr cycles after its estimate is launched.
For the DSP this means that the error of a symbol is due in the 15th cycle
after the one in which it samples the symbol's estimate.

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup, hold uncertainty
     - Domain
   * - clk_root
     - port ``clk_root``
     - 0.8889 ns
     - 27 ps, 8 ps
     - banks, crossbar, sequencer, registers
   * - clk_half
     - divided by 2 on the block
     - 1.7778 ns
     - 53 ps, 8 ps
     - transform engines, history writes
   * - clk_qtr
     - divided by 4 on the block
     - 3.5556 ns
     - 107 ps, 8 ps
     - line interface, buffers' line ports
   * - clk_reg
     - port ``clk_reg``, asynchronous
     - 20 ns
     - 0.5 ns, 8 ps
     - register handshake
   * - scan_clk
     - port ``scan_clk``, shift only
     - 10 ns
     - 0.3 ns, 8 ps
     - every scan flop in shift

Clock legs
----------

``fext_clkgen`` selects ``src_clk = scan_mode ? scan_clk : clk_root`` in one
mux. Three clock gates of the same kind, ``u_root_gate``, ``u_half_gate`` and
``u_qtr_gate``, take ``src_clk`` and start the root, half and qtr trees. Each
is the kit's ICG behind ``fext_clock_gate``, with ``scan_mode`` on its test
enable, so in shift all three pass scan_clk. clk_reg has its own mux to
scan_clk.

A 2-bit down counter on ``src_clk`` drives the enables. The half gate is
enabled in every cycle that ends with the counter's bit 0 rising, and the qtr
gate in every cycle that ends with the counter stepping from 0 to 3. The root
gate is enabled unless the counter is stopped. clk_half is then a pulse of
one root high phase at every second root edge, and clk_qtr at every fourth,
and every divided rising edge is a root rising edge that has passed the same
mux, the same gate cell and a tree of the same buffers. The three legs
therefore track across corners, and the trees are balanced to one insertion
target with no lead between them. The generated clocks are defined on the
half and qtr gates' outputs with edges 1, 2 and 5 and edges 1, 2 and 9 of
clk_root.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable (sampled while ``src_clk`` is low)
   * - ``u_root_gate``
     - counter running
   * - ``u_half_gate``
     - counter running and bit 0 is 0
   * - ``u_qtr_gate``
     - counter running and the count is 0

The counter, its realignment target, the reset edge counter and the
counter's own reset synchronizer sit on ``src_clk`` ahead of the gates. The counter keeps running for the first 8 ``src_clk`` edges
of a reset, so every domain sees its reset asserted at one or more of its
own edges. It then stops in state 0 and closes all three gates until the
reset is released, and starts from that known state with all three gates
opening on the same edge. The 8 edges are counted in a shift register,
because a shift register also settles from an unknown power-up state. A
four-state simulation therefore starts clean.

``clk_sync`` is registered on the root tree, like every other clk_root input,
and the counter reads that register. When it is sampled high at root edge
k, clk_qtr rises at edges k+8, k+12, k+16 and so on, and clk_half at k+8,
k+10 and so on, until the next pulse. The counter is held only in the state
after a clk_half rising edge, so a realignment lengthens periods by at most 3
root cycles in all and never shortens one. A pulse that agrees with the
current phase changes nothing. A pulse while the counter's reset is asserted
is ignored, and so a pulse sampled within 3 root edges after ``rst_n`` rises
may be ignored, because the counter's reset may still hold the ``clk_sync``
register. The testbench pulses 4 or more root edges after the
release.

Phase enables
-------------

The counter only makes clocks, and no data path joins it to a leaf flop.
``fext_phase`` takes the phase from a flop in the clk_half domain that toggles
every clk_half cycle and one in the clk_qtr domain that toggles every clk_qtr
cycle. Root flops sample them, and the root sample changes one root cycle
after each slow edge. From this ``fext_phase`` makes ``ph_half``, which is 1 in
the root cycle followed by a clk_half rising edge, and ``ph_qtr`` likewise.

A root signal read by a slower domain is held for a whole slow cycle and
changes only in a cycle with ``ph_half`` (or ``ph_qtr``) equal to 1. A
slow-domain signal is sampled by root flops in every root cycle. Because the
root domain learns the phase only from the toggle flops, it sees a stretched
phase one slow cycle late. A ``clk_sync`` that moves the phase can therefore
disturb a transfer between the clocks that is in flight, and the DSP must
pulse ``clk_sync`` only while the line is idle, as the interface
specification states.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - clk_root, clk_half, clk_qtr, clk_reg
   * - capture
     - 1
     - 0
     - scan_clk on every tree through the three gates held open, ``rst_n`` and
       ``rst_reg_n`` held high
   * - shift
     - 1
     - 1
     - scan_clk on every tree through the three gates held open, ``rst_n`` and
       ``rst_reg_n`` held high

Sign-off times all three modes at SS, TT and FF. The flow repairs hold in
shift with ``scan_en`` left free, so the capture paths, which run the
functional paths on scan_clk, are repaired with the shift paths. The root mux is not
glitch-free when ``scan_mode`` changes, so ``rst_n`` must be pulsed after
the block leaves scan.

Resets
------

``rst_n`` resets the root, half and qtr domains through ``fext_rstgen``. Each
domain has a 2-stage synchronizer that asserts asynchronously and releases on
its own clock, giving the active-high synchronous resets ``rst_root``,
``rst_half`` and ``rst_qtr``. Every functional flop is reset synchronously,
because the kit's scan flops have no reset pin. A fourth synchronizer on
``src_clk`` gives ``rst_src`` to the counter, because the other three lie
behind the gates that the counter closes. Once ``rst_src`` is released the
three gates open on the next root edge, and each domain sees its reset at
its first two edges, since its synchronizer releases on its second edge.
After ``rst_n`` rises, the gates open on root edge 4, and the root domain
runs from edge 6, the half domain from edge 8 and the qtr domain from edge
12. At power-up the reset edge counter may read full at once, so the gates
can close before any domain has had an edge. The domains are then reset
only after the release. From release 1.1 a clamp holds the line outputs at 0
through that time (see `Line clamp`_).
``rst_reg_n`` resets the clk_reg domain alone through its own synchronizer
(``rst_reg``). ``fext_rstgen`` also gives ``root_in_reset`` to the register
port. A third clk_reg synchronizer, which ``rst_n`` clears, is sampled by one
more clk_reg flop, and ``root_in_reset`` comes from that flop alone, so every
flop of the port's state machine takes the reset branch at the same edge. It
rises at the second clk_reg edge after ``rst_n`` falls, or the third when the
first edge comes too soon after the fall, and falls 3 clk_reg edges after
``rst_n`` rises (4 when the release resolves late). READY, seen at most 5
clk_reg cycles after ``rst_n`` rises, still comes later, so the first access
after ``rst_n`` is not delayed. ``root_rdata`` is not reset. It changes only
when the root side serves a request, so a root reset cannot change the read
data that the port captures just before it sees the reset.

No other signal that ``rst_n`` or ``rst_reg_n`` asserts asynchronously is
used as data by more than one flop of a clock. The synchronous resets take
every flop of their domain to its reset value within two edges and hold it
there. The clock counter and the phase logic sample their reset flags in one
flop each, the clock gates' enables only open the gates during reset, and the
line clamp is a row of gates.

In shift mode the resets still come from the synchronizers, which then run
on scan_clk, and there is no scan bypass of the resets. A bypass mux would be
merged by synthesis into the reset logic of the flops it drives. The tester
holds ``rst_n`` and ``rst_reg_n`` high while it shifts.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Reset
     - Minimum length
     - Reason
   * - ``rst_n``
     - 32 clk_root cycles and 3 clk_reg cycles
     - Covers the 8 root edges before the counter stops and the stop
       itself, and holds the root side in reset until the register side,
       which sees the reset at most 2 clk_reg cycles and a sampling window
       after the fall, has completed a forwarded request and lowered its
       request level. At the nominal clocks the clk_reg term, 60 ns, is the
       longer.
   * - ``rst_reg_n``
     - 4 clk_reg cycles
     - Covers the 2-stage synchronizer and the handshake's request and
       acknowledge flops.

Memories are not reset. After ``rst_root`` the banks clear every coefficient
word, and the register side forwards no request until ``READY``.

Clock gates
-----------

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Functional enable
   * - one per bank
     - clk_root
     - ``bank_clk_en``: from the frame start for 280 root cycles, while any
       bank is busy or a register read is pending, and while ``rst_root``
   * - forward engine
     - clk_half
     - ``fwd_clk_en``: from the frame start for 256 root cycles, and while
       ``rst_half``
   * - inverse engine
     - clk_half
     - ``inv_clk_en``: from the frame start for 256 root cycles, and while
       ``rst_half``

Each gate is the kit's ICG behind ``fext_clock_gate``, with ``scan_en`` on its
test enable. The enable is forced on while its domain is in reset, so the
gated flops see their reset edges.

Unscanned flops
---------------

.. list-table::
   :header-rows: 1

   * - Flops
     - Reason
   * - Every flop in ``fext_clkgen``: the counter, its realignment target,
       the reset edge counter and the ``clk_sync`` register
     - They make the clock enables. In shift the gates are held open, and
       scanning them would put clock generation on the chains.
   * - Every flop in ``fext_rstgen``: the reset synchronizers and the flop
       that gives ``root_in_reset``
     - The synchronizers assert asynchronously, and the kit's scan flop has no
       set or reset pin. They are the only flops with an asynchronous reset.
       The ``root_in_reset`` flop samples one of them.

The clock muxes hold no flops, and the clock gates hold only their latches,
which are not scanned. Every other flop, including the data synchronizers
and the phase toggle flops, is a scan flop. The counter and the gate enables
are therefore not tested by scan.

Size
====

The requirement asks for about 50,000 cells. The first synthesis of the full
RTL at 4 banks gives 158,968 cells, 26,817 of them registers, and a cell area
of 23,162.8 um2 in RVT and LVT cells with scan-ready flops. The planned size
of the block is therefore about 159,000 cells, over three times the
requirement. ``NUM_BANKS`` stays at 4, the smallest setting and so the
nearest to 50,000.

.. list-table:: Where the cells go
   :header-rows: 1
   :widths: 24 16 60

   * - Unit
     - Cells
     - Main contents
   * - ``fext_bank``, each of 4
     - about 21,600
     - X, E and history buffers of its bins (48 words of 32 bits, 1,536
       flops), filter and gradient multipliers, two update pipelines,
       estimate, window and return words
   * - ``fext_fwd_xform``
     - about 26,500
     - Reorder buffers of the 16-point core and the real split, exact
       twiddle products at full width, the 16 x 32-bit error transpose and
       the held window taps
   * - ``fext_inv_xform``
     - about 25,000
     - The same core and split, the estimate gather (640 bits) and the
       window taps
   * - Everything else
     - about 21,000
     - Decision window (768 flops), output delay line, register port,
       sequencer, crossbar, history addressing

The unit figures come from trial synthesis of each unit, and the last row is
the difference. Most of the size is flops and the arithmetic around them.
Each bank has 3,820 registers, 1,536 of them in its operand buffers, and the
engines (4,804 and 4,463 registers) keep whole rows of the transform in
registers to reorder them between stages.

Floorplan
=========

The die is a rectangle 1.6 times taller than wide. The core is inset by at
least 2 um, rounded up to the site and row grid, which gives 2.052 um (38
sites) in x and 2.160 um (8 rows) in y. The core holds rows of 0.27 um and is
sized for 53% starting utilization of the synthesized netlist, with every
flop that will be scanned counted at its scan flop::

   core area  = (standard-cell area + macro area) / 0.53
   (W - 4.104)(1.6 W - 4.320) = core area,   die W x 1.6 W

The twelve macros take 1,217.2 um2:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - fakeram_32x46
     - 6.08 x 11.2
     - 8
     - 544.8
   * - fakeregfile_32x46
     - 6.08 x 16.8
     - 2
     - 204.3
   * - fakeregfile_64x64
     - 8.36 x 28.0
     - 2
     - 468.2

The floorplan step computes the outline from the netlist that it is given,
so each new synthesis sets its own outline by the formula above. The table
gives the planning estimate and the first synthesis; the outline of the
current netlist is in the README. The planning estimate of about 10,600 um2
of standard cells was less than half the synthesized area.

.. list-table:: Outline
   :header-rows: 1

   * - Figure
     - Planning estimate
     - First synthesis
   * - Standard-cell area
     - 10,600 um2
     - 23,162.8 um2, about 24,000 um2 with scan flops
   * - Core area
     - 22,300 um2
     - 47,570 um2
   * - Die (W x H)
     - 121.3 x 194.1 um
     - 175.824 x 281.340 um
   * - Core (W x H)
     - 117.3 x 190.1 um
     - 171.720 x 277.020 um
   * - Rows
     - 704
     - 1,026

The floorplan follows the data flow from the west edge to the banks in the
east and back.

.. list-table:: Macros
   :header-rows: 1
   :widths: 26 30 22 22

   * - Instance
     - Place
     - Orientation
     - Pins face
   * - ``u_err_buf``
     - west strip, north half
     - mirrored
     - east
   * - ``u_est_buf``
     - west strip, south half
     - mirrored
     - east
   * - ``u_hist_lo``, ``u_hist_hi``
     - core centre, stacked north to south
     - mirrored
     - east, towards the banks
   * - ``u_bank[b].u_coef_a``, ``u_coef_b``
     - east core edge, stripe of bank b, a above b
     - unmirrored
     - west, into the bank

.. list-table:: Units
   :header-rows: 1

   * - Region
     - Units
   * - West strip
     - ``fext_line_rx`` by the error buffer, ``fext_line_tx`` by the estimate
       buffer, the line registers at the pins
   * - North middle
     - ``fext_fwd_xform``, next to the error buffer
   * - South middle
     - ``fext_inv_xform``, next to the estimate buffer
   * - Centre
     - ``fext_xbar``, ``fext_seq``, ``fext_hist``, ``fext_phase``, with
       ``fext_clkgen`` at the core centre so that all three trees start at one
       point
   * - East half
     - four bank stripes from north (bank 0) to south, each a quarter of the
       core height and as wide as the bank's synthesized area needs
   * - North edge centre
     - ``fext_regs`` under its pins

Every macro pin is on one edge in M4, and the macros obstruct M1 to M4. A
keep-out of 5 um is left in front of each pin edge for hold buffers, and
stacked macros are at least 2 um apart, with soft blockages over the channels.
Signals use M1 to M7. M8 and M9 are left to the chip grid.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Ports, north to south or west to east
     - Count
   * - West
     - ``line_dec``, ``line_err``, ``line_in_valid``, ``line_block_start``, then
       ``clk_root``, ``clk_sync``, ``rst_n``, then ``line_est``,
       ``line_est_valid``
     - 94
   * - North
     - ``clk_reg``, ``rst_reg_n``, ``reg_req``, ``reg_write``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - 45
   * - South
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 35

At the first-synthesis outline the west edge gives about 3.0 um per pin and
the north edge about 3.9 um.

Power grid
==========

The standard-cell rails are on M1 and M2. Straps run on M5 and M6, and the
M7 straps are the block's supply pins, where the chip's M8 grid lands. M8 and
M9 stay free for the chip. Each memory has its own M5 and M6 straps, and the
M7 straps that pass over it join them, so every memory is fed from straight
above on both nets.

Supply and current
------------------

Sign-off judges the static drop at its power corner, the typical one, so the
limit of 3% is 21 mV of the 0.7 V supply on each net. The grid is sized for
17.5 mV (2.5%), which leaves the rest for placement changes.

The current is the power of the workload run divided by 0.7 V. Sign-off adds
the plan's memory figures (1.0 mW per 32x46 and 1.5 mW per 64x64, 13 mW for
the twelve) to each memory's own Liberty power, so the memories draw 52.3 mW
of the 118.75 mW of run R6, not 13 mW.

.. list-table:: Current per net, run R6 power
   :header-rows: 1
   :widths: 40 20 20 20

   * - Load
     - Power (mW)
     - Current (mA)
     - Density (uA/um2)
   * - Logic, over 46,400 um2
     - 66.4
     - 94.9
     - 2.0
   * - ``fakeram_32x46`` (coefficients), each of 8
     - 4.15
     - 5.9
     - 87
   * - ``fakeregfile_32x46`` (line buffers), each of 2
     - 3.38
     - 4.8
     - 47
   * - ``fakeregfile_64x64`` (history), each of 2
     - 6.17
     - 8.8
     - 38
   * - Whole block
     - 118.75
     - 169.6
     -

A memory draws 20 to 40 times the current density of the logic beside it,
and the coefficient memories stand in pairs (11.9 mA in 6 x 23 um) on the
east edge. The memories therefore set the M6 and M7 straps, and the logic
sets the M5 straps.

Feed points
-----------

The drop is measured from feed points where the chip's M8 grid crosses the
M7 straps. The chip's M8 straps are taken to run over the block's M6 straps
of the same net, 10.8 um apart for each net, with a via array to every M7
strap that they cross. Each crossing is given as two points 0.8 um apart,
which stand for the via array under an M8 strap 1.6 um wide. That gives 1,600
feed points on VDD and 1,664 on VSS, which ``scripts/feed_points.py`` writes
from the final layout's straps for the sign-off configuration. A single point for each crossing is not enough,
because sign-off feeds a 0.544 um square around it, and on some rows that
square holds no node of the strap. The integration notes
state this M8 pitch and its offsets (VDD at y = 10.26 + 10.8 k um and VSS at
y = 4.86 + 10.8 k um from the die's lower edge). The chip grid's own drop
comes on top of the block's.

Budget and settings
-------------------

Each part of the path from a cell or a memory to a feed point gets a share of
the 17.5 mV. The logic estimates are for the mean density; a cell in a dense
spot sees about twice as much.

.. list-table:: Drop budget for each net
   :header-rows: 1
   :widths: 24 40 12 12 12

   * - Part
     - Setting
     - Budget (mV)
     - Logic (mV)
     - Memory (mV)
   * - M1 and M2 rails
     - 0.018 um on every row, one via array between them
     - 2.0
     - 0.2
     -
   * - Rail to M5 cuts (V1 to V4)
     - One stack where a rail crosses an M5 strap of its net
     - 1.5
     - 0.1
     -
   * - M5 straps
     - 0.12 um, 10.8 um pitch for each net
     - 3.0
     - 1.2
     -
   * - M5 to M6 cuts (V5)
     - Two cuts at each crossing
     - 2.0
     - 1.4
     -
   * - M6 straps
     - 0.288 um, 10.8 um pitch for each net
     - 1.5
     - 0.1
     -
   * - Memory grid
     - M5 straps of 0.12 um and M6 straps of 0.288 um, 2.16 um pitch for
       each net, over the memory's M4 pins
     - 6.0
     -
     - 5.0
   * - M6 to M7 cuts (V6)
     - 0.078 um cut pitch, 28 cuts on a core M6 strap
     - 0.5
     - 0.1
     - 0.1
   * - M7 straps
     - 0.544 um, 5.4 um pitch for each net, fed every 10.8 um
     - 4.0
     - 0.1
     - 3.7
   * - Logic path (rails to feed point)
     -
     - 14.5
     - 3.2
     -
   * - Memory path (M4 pins to feed point)
     -
     - 10.5
     -
     - 8.8

The logic path leaves 3 mV of the 17.5 mV for cells in dense spots, and the
memory path leaves 7 mV for the logic that shares its straps.

The memory column is the coefficient pair on the east edge. In a
coefficient memory the M4 pins reach the M5 straps through 28 (VDD) and 45
(VSS) two-cut vias, the M5 straps reach the memory's M6 straps at 10 and 15
crossings, and at least one M7 strap of each net passes over the memory. The
5.4 um M7 pitch is what makes that true for every memory wherever it stands,
since any 6 um column then holds a strap of each net. The M7 straps take
about a fifth of the M7 tracks, where the signal wires use under a fifth.

A wider strap is not an option on M6 and M7, where the technology allows
widths up to 0.544 um only, so more straps are used instead.

The drop of each run is in its record, and the targets table of the README
gives the closing run's.

Timing plan
===========

The bank read path is the critical one. The memory's read data are registered
at its pins, which leaves about 550 ps of the 889 ps period after the derated
access. The complex multiply takes two stages and the accumulate one. The
update takes two stages and a register in front of the memory's data pins.
The macros have a typical view only, so sign-off derates them by 10%, and
their inputs need 50 ps of hold at every corner.

Every path among clk_root, clk_half and clk_qtr is an ordinary single-cycle
registered path, timed between the closest pair of edges, which is one
clk_root period. No multicycle exception is used. The enables that hold a
root value for a whole slow cycle give extra margin but are not counted. The
three trees are balanced to one another in both modes, with insertion of at
most 350 ps on clk_root and 420 ps on clk_half and clk_qtr, and skew of at most
80 ps within each clock and between launch and capture on every path among
the three.

.. list-table:: Constraints by interface
   :header-rows: 1
   :widths: 28 72

   * - Interface
     - Constraint
   * - Line ports
     - Pin timing against clk_qtr at the boundary, input and output delay of
       2.31 ns at most and 0 at least, gate and tree latency counted. This
       leaves 1.24 ns per cycle, less the 107 ps uncertainty, OCV and the tree
       latency, for the input and output flops and wire.
   * - Register ports
     - 8 ns input and output delay against clk_reg.
   * - clk_reg to clk_root and back
     - ``set_max_delay`` of one destination period on the synchronized
       handshake and the held data, with ``set_false_path -hold``, because the
       clocks are asynchronous and the handshake keeps the data stable.
   * - Ports
     - Driven by an x2 buffer, 5 fF load on each output.

Slow-corner setup is closed with scan flops, clock gates, 5% OCV and the
uncertainties above. RVT and LVT are the base flavours. SLVT is kept for the
clock paths: the tree buffers, the clock-mux cells and the clock gates are
SLVT, which keeps insertion within
350 ps on clk_root and 420 ps on clk_half and clk_qtr. Repair never picks
SLVT, so its share stays far below the 28% limit (0.41% in run R9).

The three trees start from like gates side by side at the core centre and
are built of the same buffers, so they are balanced to one target with no
lead. No buffer stands between the root mux and the three gates. The trees
still differ in size and depth, so the clock check measures insertion, skew
and launch and capture skew at the slow and the fast corner in both modes.
Clock-path pessimism is removed only up to the root mux, so the derate
applies to both whole legs of every path among the three clocks.

Scan
====

The block has full scan with 16 chains between ``scan_in`` and ``scan_out``.
After the floorplan the flops are swapped to SDFHx1, which has only a QN
output, so each chain inverts at every flop and the expected shift-out value
depends on the chain's length. Chains are stitched by location after a first
global placement, grouped by clock tree, and each chain stays on one tree.
The root tree has 10 chains of 1,668 or 1,669 flops, the half tree 5 of 1,816
or 1,817 and the qtr tree one of 1,356. The 46 clk_reg flops follow one root
chain behind a lockup latch, which makes that chain 1,714 flops long. In
shift every tree is driven by scan_clk and every clock gate is held open by
its test enable. The project's shift simulation runs through every chain.

In capture mode (``scan_mode`` 1, ``scan_en`` 0) every tree also runs on
scan_clk, at 10 ns, and each scan flop takes its functional input. Sign-off
times this mode at SS and FF like the other two, crossings included. The
period leaves every setup path far inside its budget, so only hold counts
there. The trees keep their functional balance, because the same gates and
buffers carry scan_clk, and a hold miss in capture is mended in the ECO
stage with delay cells at the capturing flop.

Line clamp
==========

The DSP samples ``line_est_valid`` on its own clock while the block is held
in reset, so the line outputs must be 0 and known for the whole reset. The
output flops are cleared only by a clk_qtr edge, and at power-up the clock
gates can close before the first one. A clamp after the output flops
therefore holds the pins. Each of the 41 line outputs passes through a
2-input AND gate whose second input is ``qtr_open``, the AND of ``rst_n`` and
the second stage of the qtr reset synchronizer, ``qtr_sync[1]`` in
``fext_rstgen``. The pins fall to 0 through plain gates as soon as ``rst_n``
falls, without any clock edge, at power-up too, and ``rst_n`` also clears the
synchronizer. The clamp opens on the clk_qtr edge that releases ``rst_qtr``.
By then the output flops have been reset by at least one clk_qtr edge, so the
pins stay 0 until the first estimates of a new block.

Release 1.1 added the clamp as ECO 1 on the routed release 1.0 layout, with
``qtr_sync[1]`` alone as the enable. Its path from ``rst_n`` then ran through
the synchronizer's clear arc, which the timer times only with the clear arcs
of every flop turned on. From release 1.2 the clamp is part of the RTL, and
``rst_n`` reaches the gates directly, so one exception bounds the clamp and
covers only the 41 line outputs.

.. list-table:: Clamp timing
   :header-rows: 1
   :widths: 28 24 48

   * - Path
     - Bound
     - Budget
   * - ``rst_n`` to the line pins
     - 888.9 ps
     - One clk_root period. The port buffer, a buffer tree to the 41 gates
       on the west edge, the gate and the port buffer.
   * - ``qtr_sync[1]`` to the line pins
     - 2.31 ns output delay against clk_qtr
     - The same budget as the output flops, 1.24 ns less the 107 ps
       uncertainty and the tree latency. The synchronizer sits in the qtr
       tree, so the path is an ordinary clk_qtr path.
   * - Output flops through the clamp
     - 2.31 ns output delay against clk_qtr
     - One gate delay (about 20 ps at SS) is added to a path that met with
       several hundred ps to spare.

The gates are kit cells in a wrapper, ``fext_output_clamp``, so that synthesis
keeps them as written. In shift and capture the synchronizer runs on scan_clk
and the tester holds ``rst_n`` high, so the clamp is open and the scan chains,
which do not pass through it, are unchanged.

Scan does not test the clamp. In shift and capture ``rst_n`` is held high and
the synchronizer is not scanned, so the clamp input is 1 in every pattern and
its stuck-at-1 faults stay undetected. Making it testable would take a test
point on ``qtr_open`` and a scan-controlled path around ``rst_n``, which adds
logic to the reset path. The clamp's functional pattern is run on the final
netlist instead: with clk_root running, hold ``rst_n`` low and read all 41 pins
as 0 from one clk_root period after it falls, then release and read 0 until
the first valid estimate. The same run starts from an unknown state with the
reset edge counter full, so the gates are closed before any clk_qtr edge.

Muting
======

MUTE is CTRL[11:8], four bits in the root domain of ``fext_regs`` next to the
step and leak. ``rst_n`` resets it to 0, and a CTRL read returns
{4'b0, MUTE, CTRL[7:0]}. While bit p is 1, victim p's word of ``line_est``
(bits [10p+9:10p]) is 0 at the pins. The root side applies a CTRL write when
it serves the request, before it raises the acknowledge, and MUTE then passes
through one clk_qtr register before the pins. A word therefore changes only
at a clk_qtr edge and is either the whole estimate or 0, never torn. The
interface specification gives the resulting timing at the pins in its section
Muting, counted from the acknowledge.

``line_est_valid``, the filter, the adaptation, the other victims and the
output delay do not change, and the clamp still holds all 41 line outputs at
0 through reset, whatever MUTE holds. The ID register reads 0xFE02, where
releases without MUTE read 0xFE01.

Release 1.2: power recovery
===========================

Release 1.1 draws 118.46 mW on sign-off's workload (mode func, TT corner, run
R14). The breakdown in run record R15, taken from that run's instance table
and activity, shows where it goes.

.. list-table:: Release 1.1 power on the workload (run R14)
   :header-rows: 1
   :widths: 40 15 45

   * - Part
     - mW
     - Contents
   * - Memories
     - 52.19
     - 13.00 of it is sign-off's fixed allowance per macro (1.0 mW per
       32x46, 1.5 mW per 64x64). Of the 39.19 mW from Liberty, 37.5 mW is
       the clock pins' internal power.
   * - Flops
     - 32.68
     - 27,192 sequential cells, 27,166 of them scan flops. A root flop that
       holds its value draws about 1.23 uW, a half flop 0.7 uW and a qtr
       flop 0.31 uW, nearly all of it at the clock pin.
   * - Combinational cells
     - 21.15
     - Arithmetic, muxes and repair buffers.
   * - Clock trees
     - 12.45
     - Tree buffers, the nine clock gates, the clock muxes and the buffers
       that the flow adds beside the trees.
   * - Leakage (in the rows above)
     - 1.63
     - At TT, the power check's corner.

Each memory clock pin's Liberty charges 1.345 pJ at each transition of the
clock whatever the enables, so a memory whose chip enable is held low draws
the same clock power as an active one. Ten of the sixteen memory clock pins
sit behind the bank and engine gates, which are open for 99% of the
workload, and the other six are on the ungated trees, so every memory clock
runs at its full rate. On the workload the
coefficient memories are enabled in 53% of root cycles, the history files are
read in 8% and written in 18% of their cycles, and the error and estimate
files in 17% to 70%.

Measures
--------

.. list-table:: Measures weighed
   :header-rows: 1
   :widths: 20 12 22 46

   * - Measure
     - Saving, mW
     - Cost
     - Notes
   * - M1, a gate at every memory clock pin, enabled by that port's chip,
       read or write enable
     - 22.2
     - 16 clock gates, about 4 um2
     - Built. Saving per pin is its clock power times the share of cycles
       with the enable low: 11.3 from the eight coefficient memories, 8.0
       from the history files, 1.7 and 1.2 from the error and estimate
       files. The memory models hold their outputs while disabled, so the
       ports see no change.
   * - M2, a gate on each bank's X, E and history buffers, enabled by the
       crossbar's load strobe
     - 6.7
     - 12 clock gates, about 3 um2
     - Built. The 6,144 buffer flops draw 7.57 mW and load in 17.8% (X),
       8.6% (E) and 8.6% (history) of root cycles, which saves 6.7 mW at
       the flops. The tree buffers behind the gates stop too, which R15 could
       not split out, so that saving is left for the layout's power report
       to show.
   * - Chip enable held low without a gate
     - 0
     - none
     - The memories' Liberty has no enable condition on the clock power.
   * - Window and returned window words in each bank, gated by the
       window strobe
     - 1.6
     - 8 clock gates
     - Held in reserve. Their 1,344 flops draw 1.67 mW and load in 2.1% of
       root cycles.
   * - Transform rows and the decision window
     - 1 to 3
     - more gates on clk_half and clk_qtr
     - Not built. The forward and inverse pipelines (8.2 mW of flops)
       change in 39% to 99.9% of their cycles, and the decision window in
       70% of clk_qtr cycles, so a gate stops few edges.
   * - Multiplier operands held in idle slots
     - under 2
     - an enable on each operand register
     - Not built. Sign-off counts no glitches, so only the operand flops'
       own toggles would be saved, and the filter multipliers run in most
       slots of a frame.
   * - Downsizing and Vt on paths with slack
     - under 1
     - a resizing pass
     - Not built. Leakage is 1.63 mW at TT, and internal power of the
       resized cells is a small part of the combinational share.
   * - Smaller tree buffers
     - 1 to 2
     - insertion and slew
     - Not built. M1 and M2 already stop a quarter of the tree's leaves.

M1 and M2 together are expected to take the workload power to about 89.5 mW,
against the target of 100.0 mW, before any saving in the tree. The 10 mW of
margin covers the new implementation's own changes in repair and tree
buffers. Each measure is judged on its layout by sign-off's power check on
the workload before the next run.

Gates and timing
----------------

Every new gate is a ``fext_clock_gate``, the kit's ICG with ``scan_en`` on its
test enable, so in shift every gate passes scan_clk and every flop behind
one stays on its chain. In capture the gates follow their functional
enables, as the bank and engine gates do.

.. list-table:: New gates
   :header-rows: 1
   :widths: 30 14 56

   * - Gate
     - Clock
     - Enable
   * - ``u_coef_a.u_cg``, ``u_coef_b.u_cg`` in each bank
     - clk_root (behind the bank gate)
     - The memory's ``ce``, made by the bank's port logic from root
       registers
   * - ``u_hist_lo``, ``u_hist_hi``: ``u_rcg``, ``u_wcg``
     - clk_root, clk_half
     - ``ren`` from ``fext_hist``'s read side, ``wen`` from its write side
   * - ``u_err_buf``: ``u_wcg``, ``u_rcg``
     - clk_qtr, forward engine clock
     - ``wen`` from ``fext_line_rx``, ``ren`` from the forward engine
   * - ``u_est_buf``: ``u_wcg``, ``u_rcg``
     - inverse engine clock, clk_qtr
     - ``wen`` from the inverse engine, ``ren`` from ``fext_line_tx``
   * - ``u_x_cg``, ``u_e_cg``, ``u_h_cg`` in each bank
     - clk_root (behind the bank gate)
     - ``x_valid``, ``e_valid``, ``h_valid`` (crossbar registers), each ORed
       with ``rst_root`` so that the buffers see their reset edges

Each enable is made in the gate's own clock domain and is needed at the next
edge, so it is an ordinary single-cycle path to the gate, timed by sign-off
as a clock gating check at every corner. No gate enable has a multicycle or
false path.

A memory gate stands where the memory's own clock buffer stood, beside the
leaf buffer nearest the memory, on that leaf buffer's input net, and drives
the wire to the memory's clock pin. It is an x4 gate in SLVT, which is
expected to arrive within about 10 ps of where the buffer put the memory
clock. The layout run shows the arrival at each memory clock pin, and
sign-off times the 50 ps hold of every memory input at every corner in
every mode. A buffer gate is placed in the middle of its 512 flops before
the tree is built, like the bank gates, and the tree builder builds a
subtree behind it. Its flops then sit behind three gates in series (the
root gate, the bank gate and the buffer gate), one more than the bank's
other flops, and the tree builder balances the subtree with them and the
three trees with one another. The trees' insertion may therefore rise. The
clock check measures insertion and skew at every register and memory,
those behind the new gates included, in all three modes at the slow and
fast corners, against the same limits of 350 and 420 ps insertion and 80
ps of skew, and sign-off times the gating checks at SS, TT and FF.

The four-state check after reset covers the new enables. Each is a register
output, or a function of registers, that the domain's reset clears, and the
buffer gates are open while ``rst_root`` is asserted.


Release 1.3: spare cells
========================

Release 1.2 has no spare cells, so a change after its base layers are made
needs a full mask set for each of the eight blocks on the chip. Release 1.3
lays release 1.2 out again with spare cells, so that a late functional change
costs only metal and via masks. The RTL, the constraints, the testbench and
the model are release 1.2's, and the spares are added by the layout flow.

Mix and count
-------------

A complete set is one of each cell below, with its inputs tied low through
the set's own TIELO. The kit has no MUX2, so an AO22 with one of the set's
inverters on the select serves as one. The AOI22 and OAI22 also give a NAND2
or NOR2 with a tied input, and the TIEHI gives a constant 1 for any input
that a change must hold high.

.. list-table:: Spare set
   :header-rows: 1
   :widths: 30 12 58

   * - Cell
     - Count
     - Use
   * - ``INVx1``, ``INVx4``
     - 2, 1
     - Inversion, a mux select, a stronger driver
   * - ``BUFx2``, ``BUFx4f``
     - 1, 1
     - Repeaters on a long new net, hold delay
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - General logic
   * - ``AND2x2``, ``OR2x2``
     - 1, 1
     - Gating and merging into an existing term
   * - ``AOI22x1``, ``OAI22x1``, ``AO22x1``
     - 1, 1, 1
     - Mux and two-level logic
   * - ``XOR2x1``
     - 1
     - Parity and compare
   * - ``TIELOx1``, ``TIEHIx1``
     - 1, 1
     - The set's tie net, and a spare constant 1

The 96 sets hold 1,632 cells. The spare flops are 40 ``SDFHx1``, the chain
cell, each with a TIELO of its own on D, SI and SE: 16 on clk_root, 12 on
clk_half, 8 on clk_qtr and 4 on clk_reg, more where a clock's registers
spread wider. The 1,712 spares are 1.1% of the 157,809 cells of the
synthesized netlist, the usual guide of about 1%.

Placement
---------

The sets stand on a grid of 8 columns and 12 rows over the core, one at the
middle of each grid cell, so the pitch is 21.45 um across and 23.06 um up.
A grid point that falls on a macro or within 1 um of one moves to the
nearest point outside it. Without macros, the farthest point of the core is
15.8 um from a set, half the diagonal of a grid cell. The target is that no
point of the core outside the macros is more than 25 um from a complete set,
which allows for the sets moved off the macros. ``make check-spares``
measures it on the final layout.

The spare flops stand among the registers of their own clock. The first
stands at the register nearest the centre of that clock's registers, and
each next one at the register farthest from the flops already placed, so
that the largest distance from any register to a spare flop of its clock
is small.

The spares are added after the first global placement, once the scan chains
are stitched, at their points with placed status. Detailed placement then
legalizes them with the rest of the design, and they do not count in the
starting utilization: the outline is still sized from the synthesized
netlist at 53%.

Clocking of the spare flops
---------------------------

A spare flop can be a sink of its clock's tree from the start, or have its
clock pin tied and be connected to the tree by the change. Connecting it
later means new wire on a clock net, with skew and insertion that were never
balanced, and a change to a leaf net that may run on M5 or above. A sink
from the start is balanced by the tree builder like any register and costs
the clock pin's internal power at the full rate of its clock. With 40 flops
this is about 0.03 mW (1.23 uW a root flop, 0.7 uW a half flop, 0.31 uW a
qtr flop, from the Release 1.2 breakdown), so every spare flop hangs from
the ungated root net of its tree from the start.

Ties and keeping
----------------

Every spare input is tied through a tie cell, never straight to a rail, so
that a change moves the pin to a signal net in metal alone. Outputs are
left open. The flow marks every spare logic cell, tie cell and tie net
``dont_touch`` as soon as they are made, so that repair, buffering and
resizing leave them alone through placement, the tree, routing and the
repair stage. The spare flops cannot be marked, because the tree builder
refuses a sink that may not be touched. They are left free, and no repair
acts on them, since their data pins carry a constant and their outputs are
open.

Scan
----

The spare flops are not on the chains in the base, since they hold no state.
A change that uses one stitches it into the chain of its own tree in metal,
ahead of the nearest chain flop of that tree, so the chain gains one flop
and one inversion. The shift simulation traces the chains from the final
netlist, so it runs at the new lengths.

Release 1.4: MUTE in the sources
================================

Release 1.4 has MUTE in the RTL and lays it out in a new run, together with
the register port's reset mend (see Resets). Release 1.3 made the same
function as ECO 2, a change of metal and vias on its spare cells, which
commit ``bfbac13`` and the patch set ``eco/eco2`` describe.

MUTE is four clk_root registers beside CTRL, written with it and cleared by
``rst_root``. Each bit passes through one clk_qtr register, ``line_pass``,
which holds its inverse, and each victim's ten clamp gates take the AND of
``qtr_open`` and that register, so a word at the pins is either the whole
estimate or 0. The register needs no reset: the clamp is closed until the
qtr domain leaves reset, and by then it holds the inverse of MUTE. The
root-to-qtr path is an ordinary path between related clocks, timed over one
clk_root period, and needs no exception.

A CTRL read returns MUTE, and an ID read 0xFE02, through the root side's
read path into ``root_rdata`` like every other register, so the port
captures nothing that a root reset can change (see Resets).
