R22: first release run of release 1.3
=====================================

Run R22 is ``make signoff SIGNOFF_ARGS=--release`` of both configurations
in a clean clone of commit ``1edf9b6`` with an empty build folder. Sign-off
passed for both configurations with the release bars, but one own check of
the base failed in the run, so the target ended with exit 1 and this is not
the release of release 1.3. The release run has to be made again.

What was run
------------

.. code-block:: text

   git clone <main> rel13 && cd rel13            # commit 1edf9b6
   ln -s <empty folder> build
   make signoff SIGNOFF_ARGS=--release THREADS=8

Beside it, in the working build, ran only ECO 2's worst-path sessions, one
at a time, in the first 25 minutes, and the two layout pictures (the base's
drawn from this build), one session of four threads each.

Rebuilt
-------

From the empty folder the base took under five minutes from synthesis to
the merged GDS. The synthesis netlists of both configurations, the base's
final DEF and SPEF and the ECO layout's final DEF and netlist equal those
of the working build (runs R20 and R21) byte for byte. The views, feed
points and ECO views equal the committed ``views/``, ``views/eco2/`` and
``signoff/fext.feeds.toml`` (sign-off's ``rebuilt``: 9 of 9 in both); the
crossing report differs from the committed one only in the run named in
its first lines.

Base (fext)
-----------

.. code-block:: text

   SIGNOFF PASS fext: 30 passed; not applicable: frozen, antenna, levels, faults

Sign-off took 71 minutes. The record check compared the run's figures with
R20's rows of ``runs/signoff.csv`` and passed. Beside it, every own check
passed but one:

- Passed: floorplan, spares (96 of 96 sets, 16.04 um), cell mix (SLVT
  0.51%, starting utilization 53.03%), scan shift, four-state (50 of 50 in
  both starts), clamp tests, netlist reset runs, clock check, gate
  enables, crossing report, excepted endpoints (607 at SS, as sign-off
  counts), check of the views (2,770 of 2,770), equivalence of the final
  netlist with the RTL (EQUIVALENT), bench monitors, and the two proofs.
- Failed: the clamp bound comparison (``make exception-compare``), in func
  at SS: one clk_half hold endpoint outside the clamp,
  ``u_inv_xform.u_dft16.out_re[33]$_DFF_P_/D``, counted as changed by the
  clamp exception, with the group's endpoint count (18,359) and worst hold
  slack (43.6 ps) equal with and without it. The same check passed on the
  same layout in run R20. The other five sessions and both bad cases gave
  the expected result. Run again after the release run on the same
  layout, with the script printing each endpoint's figures, the endpoint
  showed 199.0 ps of hold slack in both timings from two start points that
  tie, with different required times (each path has its own clock
  reconvergence credit): the timer had named the other start point.
  Design review, RL-1.

The memory watch read a peak of 36.2 GB of 47.2 GB.

ECO 2 (fext-eco2)
-----------------

ECO 2 was laid out on the clone's base as in the working build: the patch
found the same 86 spares and 159 nets, and both routing steps ended with 0
violations and 0 open nets.

.. code-block:: text

   PASS  lock, rebuilt (9 of 9), size, structure, bench, design, placement,
         crossings (13 of 13), grid, frozen (16 of 16), coverage, lvs,
         equiv, power, rtl, macros, gatesim, parasitics, electrical,
         corners, slack (63 of 63), drc, mutants, ir, routing, exceptions,
         constrained, clocks, sdc, goals (8 of 8), record (17 of 17)
   N/A   antenna, levels, faults
   SIGNOFF PASS fext-eco2: 31 passed; not applicable: antenna, levels, faults

Sign-off took 77 minutes; the record check compared the figures with R21's
rows and passed. Every own check passed beside it (``own checks: exit 0``):
scan shift through the 16 chains (27,174 scan flops on complete chains),
the released-RTL bench (0 of 6 MUTE runs pass, as they must fail), the
netlist reset runs, the clock check, the gate enables, the crossing report,
the clamp bound comparison (clamp slack 485.0 ps at SS), the excepted
endpoints (615 at SS, as sign-off counts), the check of the views, the
equivalence of the ECO layout netlist with the ECO RTL (EQUIVALENT, with
the hints of ``scripts/eco2_equiv_hints.py``), the spare report (68 of 96
sets complete, 47.08 um, reported) and the wiring check (no shape above M4
added or removed).

The memory watch read a peak of 43.3 GB of 47.2 GB, 5.6 GB above run R21's
for the same pair, which leaves too little room. The ECO's own checks now
run one at a time (``ECO2_CHECK_JOBS``), and the memory watch states when
the peak came.

What follows
------------

``scripts/exception_compare.tcl`` now tells a tie between two start points
from a change (RL-1), and the ECO's own checks run one at a time. The
release run of both configurations is to be made again from a clean
checkout of the commit that carries these.

Run R23 made the release run again from a clean clone of ``f4d6191``
and ended with exit 0 (``runs/r23_release_1_3.rst``).
