R25: release run of release 1.4
================================

Run R25 is ``make signoff SIGNOFF_ARGS=--release THREADS=8`` in a clean
clone of commit ``18e6508`` with an empty build folder. It ended in
``SIGNOFF PASS`` with the release bars, every own check passed beside it
in the same run, and the target ended with exit 0. This is the release run
of release 1.4.

What was run
------------

.. code-block:: text

   git clone <main> rel14 && cd rel14            # commit 18e6508
   ln -s <empty folder> build
   make signoff SIGNOFF_ARGS=--release THREADS=8
   make -j3 worst-paths THREADS=8                 # afterwards, same clone, 7 minutes

The run went from 10:29 to 12:09 UTC (100 minutes). For its first ten
minutes, while it built the layout and views, the landing checks
(``.ci/run``, green, 5 passed) ran in another clean clone of the same
commit and an own check finished in the working build. Both had ended
before the sign-off run and its own checks started at 10:39, and nothing
else ran on the machine from then on.

Rebuilt
-------

The flow took under ten minutes from synthesis to the views. The synthesis
netlist, the final DEF, SPEF and netlist are equal byte for byte
(``cmp``) to those of run R24. The GDS files differ in their header date.
Sign-off's rebuilt check found all 9 committed views equal to the rebuilt
ones, and the feed points equal the committed ones. The crossing report
differs from the committed one only in the run that its first line names.

Sign-off
--------

.. code-block:: text

   PASS  lock, rebuilt (9 of 9), size, design, structure, bench, coverage,
         lvs, equiv, grid, placement, crossings, rtl, parasitics,
         electrical, slack (63 of 63), corners, gatesim, power, macros, drc,
         mutants, exceptions, constrained, clocks, sdc, ir, routing, goals,
         record (17 of 17)
   N/A   frozen, antenna, levels, faults
   SIGNOFF PASS fext: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals run R24's: power 89.22 mW, setup +40.8 ps (SS), hold
+11.7 ps (FF), 615 excepted endpoints, 892 crossings, 29 of 30 and 15 of 20
mutants with the same six survivors.

Own checks
----------

``own checks: exit 0``. Among them: the register port's reset runs (5 of 5
seeds, 0 of 12,870 scenarios failed) with both bad cases rejected, the five
MUTE runs, the bench copy check, both proofs, the clamp bound comparison in
all six sessions with both bad lines rejected, the excepted endpoints (615
at SS, as sign-off counts), equivalence of the final netlist with the RTL
(EQUIVALENT), scan shift through the 16 chains and the check of the views
(2,770 of 2,770).

Memory
------

The memory watch read a peak of 43.3 GB in use of 47.2 GB, at 52 minutes,
from 0.9 GB before the start, against 36.0 GB in run R24 on the same
layout. Which checks overlapped at the peak was not traced. The pair still
leaves under 4 GB, so ``make signoff`` wants the machine to itself.

Worst paths
-----------

``make worst-paths`` in the same clone wrote ``runs/r25_worst_paths.txt``:
the worst setup path at SS and hold path at FF of each clock and each pair
of related clocks in every mode, beside sign-off's slack at the same end.
