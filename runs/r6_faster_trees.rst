R6: port buffers and faster clock trees
=======================================

Run R5 missed clock insertion (about 560 ps on all three related clocks) and
failed sign-off's port-buffer check. This run is the flow at ``6f934fa`` on
the frozen RTL (``592eca3``), from synthesis in a clean folder. Three trials
on one placement led to it, each judged on routed wires with the SPEF read
per corner.

.. list-table:: Insertion at register and memory clock pins, slow corner (ps)
   :header-rows: 1

   * - Trial
     - clk_root
     - clk_half
     - clk_qtr
     - Worst gap among the three
   * - R5
     - 549 to 594
     - 542 to 586
     - 535 to 569
     - 59.0
   * - SLVT clock cells, port buffers
     - 393 to 435
     - 377 to 414
     - 378 to 403
     - 57.7
   * - Clock gates moved to the middle of their registers
     - 340 to 393
     - 344 to 374
     - 341 to 367
     - 52.1
   * - Own buffer at each memory clock pin, root tree 35 ps ahead (R6)
     - 302 to 325
     - 345 to 362
     - 344 to 356
     - 59.8

Causes and fixes. The clock tree buffers, the divider flops, the clock-mux
AO22s and their inverters and the six clock gates were LVT; as SLVT cells,
swapped in layout only, they took about 170 ps off every clock. The placer had
left each clock gate beside its enable logic, 54 to 152 um from the middle of
its 3,900 to 4,600 registers, so the gates are now moved there before the
tree. The memories of bank 2 hung on a leaf 47 um away and arrived about
50 ps late, so each memory clock pin now has its own buffer beside its leaf.
clk_root has no divider or mux delay of its own, so its tree is balanced
35 ps ahead of the half and qtr trees. Every signal port now meets a buffer;
the divider's local reset copy keeps the reset path met.

.. code-block:: text

   func  setup +27.2 ps slow, +313.5 ps fast; hold +42.2 ps slow, +11.5 ps fast
   shift setup +3785 ps, hold +11.5 ps; TNS 0 in both modes
   global route overflow after repair: 1 track on 1 gcell edge
   detailed route and ECO route: 0 violations
   cell area 26,573 um2; SLVT 682 of 170,732 cells (0.4%)
   sign-off --only slack,electrical: slack 42 of 42, electrical 13 of 13

The scan chains are intact (16 complete chains, 27,166 scan flops, floorplan
check). A second run of the same settings from synthesis gave the same final
netlist and DEF byte for byte.

Whole sign-off
--------------

A whole run of the sign-off command on this layout (``-j 4``, about 72
minutes) passed 26 checks, among them bench, coverage, mutants, gatesim,
equiv, rtl, crossings, slack, clocks, electrical items, DRC, LVS and routing:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/port_buffers: nothing fails under the pending row
           fext:electrical:port_buffers: remove the row
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 5.3967 % (at most 3), 37.8 mV at u_est_buf.u_macro
           fail drop/VSS: 10.526 % (at most 3), 73.7 mV at u_bank[1].u_core.u_coef_a.u_macro
   FAIL  record       4 of 5 items passed
           fail listed: 12 figures are not in runs/signoff.csv
   figures: synth_cells=1.5879e+05 power_mw=118.75 setup_slack_ns=0.03328
            hold_slack_ns=0.010821 die_area_um2=49575
   SIGNOFF FAIL fext (not signed off): 26 passed; failed: electrical, record; open: ir

Every port buffer is in place; the electrical failure is the open item that
this run made stale, and it has been removed. Static IR drop and the record
figures stay open.
