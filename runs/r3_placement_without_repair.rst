R3: placement without setup repair
==================================

The landing checks ran on a clean clone at ``13f077e``, and the flow was
then taken to detailed placement at ``3acf553``.

.. code-block:: text

   Note: [FLOW-040] 158710 cells, 27189 of them registers, area 23179.2
   worst slack max -60.320
   tns max -7638.391

The update stage of R2 no longer shows. The worst path is now the filter
multiplier's first stage behind the memory read register and the select
between the two memories (clk_root, -60.3 ps), and clk_half has one path at
-19.7 ps in the inverse engine's twiddle product. The placement step ran only
repair_design, with no setup repair.

The same clone ran the landing checks: sign-off's design and bench checks
passed, the mutant check caught 25 of 30 (bar 26), the flow's checks failed
on 16 unconstrained scan-input endpoints (fixed in ``3acf553`` by giving the
scan inputs a clock in functional mode, after which they passed), the floorplan check
rejected its four bad layouts, the placed netlist was proved equal to the RTL
(functional mode, scan held off, resets applied), and the early sign-off
passed (sdc, constrained, exceptions, placement).

Fix: setup repair after repair_design in the placement step (R4).
