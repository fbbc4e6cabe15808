--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -63,7 +63,7 @@
      - 40
      - clk_qtr
      - Estimate of victim i at [10i+9:10i], two's complement, 0 when not
-       valid
+       valid or while victim i is muted
    * - ``line_est_valid``
      - out
      - 1
@@ -260,6 +260,24 @@
 from block 6 of a numbering run on, and at 4 banks only those of even blocks,
 but you send errors with every valid symbol.
 
+Muting
+------
+
+You can take any victim's estimates off the line with the MUTE field of CTRL
+(bits [11:8]). While MUTE bit i is 1, victim i's word on ``line_est`` (bits
+[10i+9:10i]) is 0. Each word is either the whole estimate or 0, never a mix
+of the two. Muting changes nothing else. ``line_est_valid`` keeps the valid
+pattern, the other victims' words and the output delay D are unchanged, and
+the filter and the coefficient updates run as before on the errors that you
+return. ``rst_n`` clears MUTE, and ``rst_reg_n`` leaves it as it is.
+
+A CTRL write changes the pins at a clk_qtr edge, bounded by its acknowledge.
+The root side applies the write when it serves the request, before it raises
+the acknowledge, and MUTE then passes through one clk_qtr register before the
+pins. Every word presented from the first clk_qtr edge after ``reg_ack`` rises
+therefore carries the new MUTE. A word presented from the rise of ``reg_req``
+up to that edge carries the old or the new value, whole for each victim.
+
 Register port
 =============
 
@@ -286,8 +304,8 @@
    * - 0x00
      - CTRL
      - rw
-     - [3:0] step, [7:4] leak (0 means no leakage). Reset 0x0043 (step 3,
-       leak 4).
+     - [3:0] step, [7:4] leak (0 means no leakage), [11:8] MUTE, where bit i
+       mutes victim i. Reset 0x0043 (step 3, leak 4, no victim muted).
    * - 0x01
      - FREEZE
      - rw
@@ -319,7 +337,8 @@
    * - 0x07
      - ID
      - r
-     - 0xFE01
+     - 0xFE02, the metal revision that adds MUTE. Earlier releases read
+       0xFE01.
    * - others
      -
      -
@@ -391,6 +410,9 @@
        applies to the round. A write first sampled after it applies from the
        next round. A write in flight across it applies to this round or the
        next, order free.
+   * - CTRL write that changes MUTE during a block's estimates
+     - Takes effect at a clk_qtr edge as given in Muting, whatever the
+       round. Only the step and leak wait for a round frame.
    * - FREEZE change between a round and its window
      - The window follows the round's sampled mask
    * - COEF_SEL write followed by a COEF0 read
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -259,6 +259,8 @@
 (w.re x.re, w.im x.im), because both parts are real bins. With
 y = INV(Y_i), the estimate of symbol m of block n for victim i is
 sat10(y[16 + m]). Samples 0 to 15 are the overlap and are discarded.
+While victim i is muted (see `Muting`_) its estimates leave the block as 0,
+and nothing else in this section changes.
 
 Error alignment
 ---------------
@@ -1423,6 +1425,24 @@
 the first valid estimate. The same run starts from an unknown state with the
 reset edge counter full, so the gates are closed before any clk_qtr edge.
 
+Muting
+======
+
+MUTE is CTRL[11:8], four bits in the root domain of ``fext_regs`` next to the
+step and leak. ``rst_n`` resets it to 0, and a CTRL read returns
+{4'b0, MUTE, CTRL[7:0]}. While bit p is 1, victim p's word of ``line_est``
+(bits [10p+9:10p]) is 0 at the pins. The root side applies a CTRL write when
+it serves the request, before it raises the acknowledge, and MUTE then passes
+through one clk_qtr register before the pins. A word therefore changes only
+at a clk_qtr edge and is either the whole estimate or 0, never torn. The
+interface specification gives the resulting timing at the pins in its section
+Muting, counted from the acknowledge.
+
+``line_est_valid``, the filter, the adaptation, the other victims and the
+output delay do not change, and the clamp still holds all 41 line outputs at
+0 through reset, whatever MUTE holds. The ID register reads 0xFE02 from this
+metal revision on, where earlier releases read 0xFE01.
+
 Release 1.2: power recovery
 ===========================
 
