R20: release 1.3's base with spare cells, record run
====================================================

Run R20 signs off release 1.3's base layout, release 1.2 laid out again
with 1,712 spare cells, and renews its rows of ``runs/signoff.csv``. It is a
``--record`` run, not the release run, which is still to come for both
configurations.

What was run
------------

.. code-block:: text

   make views feeds THREADS=8              # the working build, commit 87da007
   make -j3 publish CHECK_RUN=R20          # views and crossing report committed
   make signoff-base SIGNOFF_ARGS=--record THREADS=8       # commit a5c94f5

The layout was built in the working build folder: the flow restarted at
global placement, where the spares are added, and later from the clock tree
stage after a comment change in the test constraints. The clock tree, route
and GDS stages found their results unchanged byte for byte. The sign-off run
used four jobs, with the own checks beside it two at a time, and nothing
else ran on the machine. It took 86 minutes.

Sign-off
--------

.. code-block:: text

   PASS  lock, rebuilt (9 of 9), size, design, structure, bench, placement,
         coverage, equiv, lvs, crossings, grid, rtl, gatesim, parasitics,
         electrical, slack (63 of 63), corners, power, drc, mutants,
         exceptions, constrained, clocks, sdc, macros, routing, ir, goals
   N/A   frozen, antenna, levels, faults, record
   SIGNOFF PASS fext: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Release 1.2 (run R17) and release 1.3's base (run R20)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R17
     - R20
   * - Power on the workload (TT)
     - 87.90 mW
     - 87.88 mW
   * - Memories, flops, clock, logic
     - 30.10, 26.13, 10.26, 21.41 mW
     - 30.10, 26.20, 10.41, 21.17 mW
   * - Worst setup slack (SS)
     - +43.7 ps
     - +34.5 ps
   * - Worst hold slack (FF)
     - +11.6 ps
     - +11.4 ps
   * - Static drop, VDD and VSS
     - 0.98%, 1.35%
     - 1.00%, 1.19%
   * - Clock slew
     - 36.2 ps
     - 34.5 ps
   * - Cell area
     - 25,320.8 um2
     - 25,375.7 um2
   * - Placed cells
     - 171,542
     - 172,104
   * - Wire
     - 845,935 um
     - 850,834 um
   * - Exceptions, excepted endpoints
     - 21, 607
     - 21, 607

The spares themselves draw 33.2 uW in sign-off's power check: 33.0 uW at
the clock pins of the 40 spare flops (21.8 uW for the 16 root flops) and
0.18 uW of leakage in the other 1,672. The other differences are those of
a new placement.

Own checks
----------

Every own check passed beside the sign-off run (``own checks: exit 0``):
the floorplan check, the spare check (96 of 96 sets complete, largest
distance to one 16.04 um against 25 um), cell mix (SLVT 0.51% of 172,104
cells, starting utilization 53.03%), scan shift through the 16 chains (40
unused spare flops left out), the four-state check (50 of 50 in both
starts), the clamp tests, the netlist reset runs, the clock check, the gate
enable check (111 of 111 in each session), the crossing report, the clamp
bound comparison, the excepted endpoints (607 at SS, as sign-off counts),
the check of the views (2,770 of 2,770), equivalence of the final netlist
with the RTL (EQUIVALENT), the bench monitors and the two proofs.

.. list-table:: Clock check, func mode, SS, spare flops included
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - Insertion, registers
     - Insertion, memories
     - Skew
   * - clk_root (limit 350 ps)
     - 328.9 ps
     - 345.2 ps
     - 18.1 ps
   * - clk_half (limit 420 ps)
     - 324.6 ps
     - 345.9 ps
     - 16.5 ps
   * - clk_qtr (limit 420 ps)
     - 331.2 ps
     - 358.2 ps
     - 16.1 ps

The worst skew between launch and capture among the three clocks is 13.4
ps. The latest clk_qtr register is a spare flop, ``spare_ff_qtr_1``. The
root memory insertion of 345.2 ps leaves 4.8 ps to its limit.

Memory
------

The memory watch read a peak of 35.8 GB in use of the machine's 47.2 GB over
the sign-off run and its own checks, from 0.8 GB before the start. So the
pair leaves about 11 GB. In run R18 a landing check run beside the pair
made the kernel stop two own check sessions, so ``make signoff`` wants the
machine to itself (RV-5).

Not run here
------------

The worst paths of each clock pair (``make worst-paths``) and the release
run with ``--release`` are left to the release run of both configurations.
