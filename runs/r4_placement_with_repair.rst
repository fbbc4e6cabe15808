R4: placement with setup repair
===============================

Run on a clean clone at ``46fc9f2``.

.. code-block:: text

   [INFO RSZ-0040] Inserted 1450 buffers.
   [INFO RSZ-0051] Resized 73412 instances: 8225 up, 0 up match, 6896 down, 58291 VT
   worst slack max 29.692
   tns max 0.000
   Design area 26035 um^2 55% utilization.

.. list-table:: Worst slack by path group (ps)
   :header-rows: 1

   * - Group
     - R3
     - R4
   * - clk_root
     - -60.3
     - +29.7
   * - clk_half
     - -19.7
     - +56.1
   * - clk_qtr
     - +947.4
     - +953.4
   * - clk_reg
     - +11,070
     - +11,050
   * - register-port crossings
     - +97.7
     - +189.5

Every clock meets its period at placement with scan flops, clock gates, 5%
derates and the stated uncertainties, ahead of the 5% allowance (-44 ps on
clk_root, -89 on clk_half, -178 on clk_qtr). The placed design has 171,431
cells (122,219 RVT, 49,212 LVT, no SLVT) on a 175.986 x 281.610 um die. The
clocks are still ideal here; insertion, skew and hold at the memories come
with the clock trees. Routing and DRC were not run.
