R2: first synthesis of the full design
======================================

This run set the planned size and the bank count.

.. code-block:: text

   Note: [FLOW-040] 158968 cells, 26817 of them registers, area 23162.8;
   the clock of 889 ps is met with 40 ps to spare, by an estimate of the layout

The requirement asks for about 50,000 cells. ``NUM_BANKS`` can be set from 4 to
8, and each bank adds about 21,600 cells (a bank alone synthesizes to 21,645
cells and 3,820 flops), so 4 is the setting nearest 50,000 and the only one
synthesized. The specification states the corrected planned size (Size section
of the design plan). The floorplan from 53% starting utilization, with flops
counted at their scan-flop area, gave a die of 175.824 x 281.340 um.

Placement without setup repair then missed clk_root by 157 ps. The worst path
ran from the coefficient read register through the leakage shift and a 24-bit
three-term subtraction in the first update stage:

.. code-block:: text

   Startpoint: u_bank[2].u_core.rdata_q[1][45]
   Endpoint:   u_bank[2].u_core.u_update_b.kept_im_q[21]
     169.098  707.289 ^ _210618_/Y (NAND2x1_ASAP7_75t_R)
     ...
              977.970   data arrival time
              820.959   data required time
             -157.011   slack (VIOLATED)

Fix (commit ``680f9d1``): the first update stage now holds only the two shifts
and their rounding bits, and the second stage forms W - rs(W, leak) +
rs(G, step) as one sum before saturation. The values are unchanged: the bank
unit test and the testbench pass. Hold, routing and DRC were not run.
