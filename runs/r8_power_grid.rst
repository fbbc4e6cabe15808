R8: power grid sized from its current, and a whole sign-off
===========================================================

Run R6 failed sign-off's static drop on both nets, and this run is the first
with the new grid and with the gated clock legs of run R7, at commit
``6e3ded4`` (flow from synthesis in the project's build folder).

.. code-block:: text

   R6   fail drop/VDD: 5.3967 % (at most 3), 37.8 mV at u_est_buf.u_macro
        fail drop/VSS: 10.526 % (at most 3), 73.7 mV at u_bank[1].u_core.u_coef_a.u_macro

Cause. The drop came from the memories, not the logic. Sign-off adds the
plan's memory figures to each memory's own Liberty power, so a coefficient
memory draws 4.15 mW (5.9 mA) and the twelve draw 52 mW of the 118 mW. Each
memory reached the grid only through its own M5 straps and one core M6 strap
of each net, and the M7 straps lay 21.6 um apart for each net. At the east
edge the nearest VSS M7 strap was 12 um from a coefficient pair, so about
12 mA ran along two 0.288 um M6 straps, which made 57 mV of the 73.7 mV. The
line buffers on the west edge had the same gap to their VDD strap. R6 was
also fed over the whole length of each M7 pin, not at the chip grid's M8
crossings that the plan states.

Fix. The M7 straps now run 5.4 um apart for each net, so a strap of each net
passes over every memory, and each memory grid has M6 straps (0.288 um,
2.16 um for each net) joined to the M7 straps above. The block is fed at the
crossings of an assumed chip M8 grid with the M7 straps, one M8 strap of each
net over each core M6 strap of that net, as two points for each crossing.
``scripts/feed_points.py`` writes these 3,264 points from the final layout.

A trial layout with the new grid on the RTL of run R6 came first. With one
feed point per crossing, three VSS rows fed nothing, because sign-off's feed
square at those points held no node of the strap, and two coefficient
memories under them read 18.4 and 14.6 mV. Two points per crossing, 0.8 um
apart for a via array under a 1.6 um M8 strap, cured that (VDD 1.44%, VSS
1.55% on the trial layout).

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R6
     - R8
   * - VDD drop (sign-off, TT, 0.7 V)
     - 37.8 mV (5.40%)
     - 7.65 mV (1.09%)
   * - VSS drop
     - 73.7 mV (10.53%)
     - 8.24 mV (1.18%)
   * - Feed
     - whole M7 pins
     - 1,600 / 1,664 points
   * - Global route overflow after repair
     - 1 track
     - 0
   * - Setup / hold slack, flow's final timing
     - +27.2 / +11.5 ps
     - +22.7 / +11.8 ps

The worst points now stand at the clock tree's buffers near the centre and at
the row ends beside the history memories. The M7 straps take about a fifth of
the M7 tracks, and M7 is 18% used by signals.

Whole sign-off
--------------

A whole run of the sign-off command on this layout (``-j 4``, 74 minutes,
``--record``) passed 28 checks and failed one clock item:

.. code-block:: text

   PASS  ir           2 of 2 items passed
   PASS  slack        42 of 42 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 63.436 ps (at most 60), u_clkgen.reset_age[2]$_DFF_P_/CLK; 15 of 27193 pins over
           fail slew/shift/TT: 63.436 ps (at most 60), u_clkgen.reset_age[2]$_DFF_P_/CLK; 15 of 27193 pins over
   figures: synth_cells=1.5679e+05 die_area_um2=49575 power_mw=118.48
            setup_slack_ns=0.030627 hold_slack_ns=0.011536
   SIGNOFF FAIL fext (not signed off): 28 passed; failed: clocks

The root mux output drives the three tree gates and, since run R7, the
counter's fifteen registers, which stand with the gates at the core centre.
Their clock pins saw 63 ps of slew at the typical corner. Run R9 gives them a
clock buffer of their own. This run wrote ``runs/signoff.csv``.

The project's own checks passed on this layout: clock check and crossing
report in both modes at both corners, scan shift through all 16 chains,
four-state check, cell mix and floorplan check.
