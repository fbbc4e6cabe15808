R5: first routed design
=======================

The flow at ``af21d23`` (RTL as of ``681332f``) took the design from
synthesis to GDS in about 7 minutes on 8 threads. The layout records of the
trial runs that led here are summarized below; each rerun started from the
stage whose inputs had changed.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Outcome
   * - Stock tree
     - -max_skew 40, no other setting
     - The tree builder hung the divider on a root-tree leaf (471 ps), so
       clk_half registers arrived at 990 ps against 450 to 540 ps for
       clk_root; setup -117 ps on root/half crossings and 14,600 hold
       buffers. Stopped.
   * - Divider on the root mux
     - divider and bypass delays moved onto the root-mux output; root, qtr and
       clk_reg trees delayed at their muxes to the half tree's mean arrival
     - setup +15.9 ps, hold +10.1 ps after the tree, 3,025 hold buffers
   * - clk_reg in shift
     - clk_reg tree balanced too, because every tree runs on scan_clk in shift
     - shift hold from -275.5 ps to +10.0 ps
   * - Scan inputs in func hold repair
     - the flow times scan_in against clk_root at 0 before hold repair, as
       sign-off does
     - sign-off's -482 ps hold at the 16 chain heads repaired
   * - Port buffers
     - a buffer at every input port that meets logic, before the tree
     - setup -111 ps on the divider's reset path (rst_root tree to
       u_clkgen.divider); reverted

Final figures of this run, after extraction with the SPEF read per corner:

.. code-block:: text

   func  setup +16.2 ps, hold +10.9 ps, TNS 0
   shift setup +3304 ps, hold +10.9 ps
   global route overflow after repair: 10 tracks on 10 gcell edges
   detailed route: 0 violations; ECO route: 0 violations
   cell area 26,791 um2

Register clock-pin arrivals on routed wires at the slow corner were 549 to 594
ps on clk_root, 542 to 586 on clk_half and 535 to 569 on clk_qtr, so skew
within each clock is at most 45 ps and the worst latest-against-earliest gap
among the three is 59 ps. Insertion is about 560 ps on all three, over the
targets of 350 and 420 ps. The divider, its inverter and the half and qtr
muxes add about 170 ps ahead of trees about 330 ps deep, and balancing the
three within 80 ps carries that arrival to clk_root as well.

Sign-off's slack and electrical checks on this database: slack passed all 42
items (setup +30.4 ps, hold +10.1 ps, both modes at SS, TT and FF; paths into
the memories rest on their typical-only views and are estimates), and
electrical failed on port buffers (18 input ports meet logic with no buffer).
