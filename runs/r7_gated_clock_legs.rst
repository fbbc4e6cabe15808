R7: three like clock gates start the trees
==========================================

Run R6 left one clock miss. The clock check read 102.9 ps between clk_half
launch and clk_root capture at the fast corner, against 80 ps, while the
slow corner read 53.2 ps. The half and qtr trees hung on divider flops, an
inverter and a mux, and the root tree on a mux and buffers of another
flavour. The root tree was balanced 35 ps ahead at the slow corner, and the
unlike legs did not track towards the fast corner.

Later, the rewritten clock check loaded one corner per session and read
R6's worst fast-corner gap as 30.3 ps. The check of R6 had loaded both
corners at once, so the fast corner took the slow corner's latency up to the
divider. The unlike legs were still a real weakness, because the lead was
set by hand for one corner.

Fix. One root mux now feeds three ICGs of the same kind, which start the
root, half and qtr trees, and a 2-bit counter on the mux output drives
their enables (commit ``55972ed``). clk_half and clk_qtr are generated clocks
on the gate outputs with edges 1, 2, 5 and 1, 2, 9. The trees are balanced to
one target with no lead, and the flow hangs the gates and the counter's
registers straight on the mux output after the tree is built. The design
review's CL rows hold a review of this change, which was made from the
requirements and the plan before layout.

Three layouts were needed before the structure was clean:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Layout
     - Finding
     - Fix
   * - R7, first
     - Every flop traced its tree back through the new gates to the root mux,
       so scan chains mixed the three trees without lockup latches, and the
       clk_reg flops hung behind a clk_half lockup latch (-397 ps in func
       mode at the tree stage, a path that the constraints do not bound).
     - The scan tree walk stops at the three gates (``f1b04d6``).
   * - R7
     - Routed, setup +21.9 ps, hold +11.6 ps. Sign-off's clock check failed
       two items: clk_sync was captured 195 ps ahead of the root registers'
       mean arrival (limit 44 ps), and the mux output reached the counter's
       registers with 65 ps of slew at TT (limit 60).
     - The clk_sync register moved onto the root tree, and the counter's
       registers stand with the gates at the core centre (``37e96fb``).
   * - R8
     - The closing layout, with the power grid of run R8 as well.
     - See the R8 record.

.. list-table:: Arrivals at register clock pins, run R7, one corner a session (ps)
   :header-rows: 1

   * - Corner
     - clk_root
     - clk_half
     - clk_qtr
     - Worst gap among the three
   * - SS
     - 296.6 to 317.3
     - 300.0 to 310.8
     - 291.2 to 302.6
     - 26.1
   * - FF
     - 182.3 to 197.0
     - 181.2 to 192.5
     - 180.5 to 189.8
     - 16.4

The gap is the latest arrival of one clock less the earliest of another. The
tree stage balanced the root and half trees with no delay cells and added
three to the smaller qtr tree. The floorplan now fixes the outline at the
frozen netlist's 176.040 x 281.610 um (``96a1f64``), where it had been
derived from each new netlist, and the figures above are from that outline.

Not checked on R7: the whole sign-off, IR drop and the own checks in shift
mode, all of which ran on R8.
