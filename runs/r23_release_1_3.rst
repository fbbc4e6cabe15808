R23: release run of release 1.3
===============================

Run R23 is ``make signoff SIGNOFF_ARGS=--release THREADS=8`` of both
configurations in a clean clone of commit ``f4d6191`` with an empty build
folder. Both configurations ended in ``SIGNOFF PASS`` with the release
bars, every own check passed beside each in the same run, and the target
ended with exit 0. This is the release run of release 1.3.

What was run
------------

.. code-block:: text

   git clone <main> rel13b && cd rel13b          # commit f4d6191
   ln -s <empty folder> build
   make signoff SIGNOFF_ARGS=--release THREADS=8

The run went from 22:26 to 01:20 UTC (173 minutes), and nothing else ran
on the machine meanwhile. After it, in the same clone and on the same
layouts:

- ``make publish CHECK_RUN=R23`` and ``make eco2-publish CHECK_RUN=R23``
  wrote the two crossing reports with the run's name and copied the views.
  The ECO's target timed its six crossing sessions again (22 minutes), with
  the same result. The committed views equal the published ones; the
  crossing reports differ from the committed ones only in the run named in
  their first lines.
- ``make worst-paths`` and ``make eco2-worst-paths`` (three sessions at a
  time each) wrote ``runs/r23_worst_paths.txt``.
- Release 1.2 stays buildable: ``make gds THREADS=8`` in a clean clone of
  ``ed67adc`` with an empty build folder gave a synthesis netlist, final
  DEF, SPEF and netlist equal byte for byte (``md5sum``) to those of a
  release 1.2 build kept on the machine from its release runs. Its sign-off
  was not run again.

Rebuilt
-------

From the empty folder the base took under four minutes from synthesis to
the merged GDS, and ECO 2 about four minutes from the base's routed
database to its GDS. The synthesis netlists of both configurations, the
base's final DEF, SPEF and netlist and the ECO layout's final DEF, SPEF and
netlist equal those of the working build (runs R20 and R21) byte for byte
(``md5sum``). The two merged GDS files differ only in the dates that each
library and structure header carries: a one-off record-by-record
comparison with those dates left out found them equal; it is not a check
of the project. Sign-off's ``rebuilt`` check found the views and feed
points equal to the committed ones (9 of 9 in both configurations).

Base (fext)
-----------

.. code-block:: text

   PASS  lock, rebuilt (9 of 9), size, design, structure, bench, coverage,
         placement, crossings (12 of 12), grid, equiv, lvs, rtl, power,
         gatesim, parasitics, electrical, slack (63 of 63), corners, ir,
         macros, drc, mutants, routing, exceptions, constrained, sdc,
         clocks, goals (4 of 4), record (17 of 17)
   N/A   frozen, antenna, levels, faults
   SIGNOFF PASS fext: 30 passed; not applicable: frozen, antenna, levels, faults

Sign-off took 78 minutes. Every figure of its report equals run R22's but
the RTL simulation time: power 87.88 mW, setup +34.5 ps (func, SS), hold
+11.4 ps (FF), drop 0.999% (VDD) and 1.194% (VSS), 0 router violations,
607 excepted endpoints under 21 exceptions. The record check compared the
figures with R20's rows of ``runs/signoff.csv`` and passed.

Every own check passed beside it (``own checks: exit 0``): floorplan,
spares (96 of 96 sets, 16.04 um), cell mix (SLVT 0.51% of 172,104 cells),
scan shift through the 16 chains, four-state, clamp tests, netlist reset
runs, clock check, gate enables, crossing report, excepted endpoints (607
at SS, as sign-off counts them), check of the views (2,770 of 2,770),
equivalence of the final netlist with the RTL (EQUIVALENT), bench monitors,
the two proofs, and the clamp bound comparison: clamp slack 713.1 ps at SS
and 792.3 ps at FF, no endpoint outside the clamp changed, both bad cases
rejected. The endpoint of run R22's failure,
``u_inv_xform.u_dft16.out_re[33]``, tied again between its two start
points at 199.0 ps and was listed as a tie (design review, RL-1).

ECO 2 (fext-eco2)
-----------------

The patch found the same 86 spares and 159 nets as in the working build,
and both routing steps ended with 0 violations and 0 open nets.

.. code-block:: text

   PASS  lock, rebuilt (9 of 9), size, design, structure, bench, coverage,
         placement, crossings (13 of 13), grid, frozen (16 of 16), equiv,
         lvs, rtl, power, gatesim, parasitics, electrical, slack (63 of 63),
         corners, ir, macros, drc, routing, mutants, exceptions,
         constrained, clocks, sdc, goals (8 of 8), record (17 of 17)
   N/A   antenna, levels, faults
   SIGNOFF PASS fext-eco2: 31 passed; not applicable: antenna, levels, faults

Sign-off took 78 minutes. Every figure equals run R22's but the RTL
simulation time: power 87.89 mW, setup +34.5 ps (SS), hold +11.4 ps (FF),
159 nets rerouted, cells added, removed, resized and moved 0, 615 excepted
endpoints. The record check compared the figures with R21's rows and
passed.

Every own check passed beside it, one at a time (``own checks: exit 0``):
scan shift through the 16 chains (27,174 of 27,174 scan flops on complete
chains), four-state and the clamp's reset pattern on the ECO netlist, the
clock check, the gate enables, the crossing report, the clamp bound
comparison (485.0 ps at SS, 689.8 ps at FF, both bad cases rejected), the
excepted endpoints (615 at SS, as sign-off counts them), the check of the
views (2,770 of 2,770), the equivalence of the ECO layout netlist with the
synthesized ECO RTL (EQUIVALENT, with the eight register hints of
``scripts/eco2_equiv_hints.py``), the spare report (68 of 96 sets
complete, 47.08 um, reported and not judged), the wiring check (no shape
added or removed on the frozen layers, components and pins identical) and
the released-RTL bench, where the six MUTE runs fail as they must.

Memory
------

The memory watch read a peak of 39.5 GB of 47.2 GB over the base's pair,
at minute 44 (run R22: 36.2 GB), and 33.9 GB over the ECO's, at minute 8
(run R22, with two ECO checks at a time: 43.3 GB). The base's peak leaves
7.7 GB free; a second job beside a release run would still not fit.

What follows
------------

Release 1.3 is closed with this run: the README names its commit and run,
and its figures are this run's. The worst paths of both configurations are
in ``runs/r23_worst_paths.txt``.
