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

Whole sign-off
--------------

A whole run of the sign-off command on this layout (``-j 4``, about 72
minutes, at most about 30 GB of memory) ended as follows:

.. code-block:: text

   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 18 ports meet logic with no buffer or pad between
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.3966 % (at most 3), 37.8 mV at u_est_buf.u_macro
           fail drop/VSS: 13.845 % (at most 3), 96.9 mV at u_bank[1].u_core.u_coef_a.u_macro
   ERROR record       runs/signoff.csv has no row for fext
   figures: synth_cells=1.587e+05 power_mw=118.07 setup_slack_ns=0.030394
            hold_slack_ns=0.010143 wire_length_um=8.5623e+05
   SIGNOFF FAIL fext (not signed off): 26 passed; failed: ir, electrical, record

The record row was written afterwards with the area figures. The project's
own checks on this layout: the scan shift passed all 16 chains, the cell-mix
check passed (0% SLVT, aspect 1.600, 53.0% starting utilization), the
crossing report passed in functional mode, and the clock check failed on
insertion and on launch and capture skew between clk_root and clk_half
(up to 144 ps, read from early arrivals of the divided clocks that are about
200 ps below their late ones; sign-off's setup and hold on the same paths
pass, so the check's figure is still being reviewed).
