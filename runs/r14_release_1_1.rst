R14: release 1.1, make signoff from a clean clone
=================================================

Run R14 is the release run of release 1.1: one ``make signoff`` in a clean
clone of commit ``29eb09b`` with ``build`` a link to an empty folder. The
target rebuilds release 1.0.1 and its views, lays ECO 1 on that layout, runs
the release configuration's and the ECO configuration's whole sign-off one
after the other, and runs the own checks of both layouts beside them.

What was run
------------

.. code-block:: text

   git clone <main> rel4 && cd rel4            # commit 29eb09b
   ln -s <empty folder> build
   make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8 CHECK_RUN=R14 ECO1_CHECK_RUN=R14

The target exited 0 after 2 h 48 min at 8 threads (release build 7 minutes,
ECO 6 minutes, release sign-off 74 minutes, ECO sign-off 80 minutes;
the own checks of both layouts ran at two jobs beside the release sign-off
and took 83 minutes). Nothing else ran on the machine.

Rebuilt
-------

The release build equals the working build of the main branch byte for byte
in the synthesis netlist, final DEF and SPEF; the ECO build equals it in its
synthesis netlist, final DEF and SPEF. Both sets of views equal the committed
``views/`` and ``views/eco1`` byte for byte. The GDS files differ from the
working build's only in time stamps: compared record by record, the 200
records that differ in each file are the library and structure headers
(BGNLIB, BGNSTR), which carry the writing time. Sign-off's ``rebuilt``
check passes in both configurations.

Release configuration (``signoff/fext.toml``, release bars)
------------------------------------------------------------

.. code-block:: text

   PASS  lock, rebuilt, size, design, bench, structure, coverage, equiv,
         lvs, placement, gatesim, mutants, crossings, grid, drc, rtl,
         power, parasitics, electrical, slack, corners, macros, ir,
         exceptions, constrained, clocks, sdc, routing, goals
   PASS  record       17 of 17 items passed
   N/A   frozen, antenna, levels, faults
   SIGNOFF PASS fext: 30 passed; not applicable: frozen, antenna, levels, faults

Figures from the run's report: setup slack +28.2 ps (SS), hold slack
+11.2 ps (FF), timed endpoints 165,351, exceptions 20, excepted endpoints
320, cell area 25,185.4 um2, wire 837,509 um, power 118.46 mW, synthesis
cells 156,786; the record check found all 17 within 2% of the figures that
R13 recorded.

ECO configuration (``signoff/fext_eco1.toml``, release bars, with capture)
---------------------------------------------------------------------------

.. code-block:: text

   PASS  lock, rebuilt, size, bench, structure, design, crossings,
         coverage, frozen, equiv, lvs, mutants, placement, gatesim, drc,
         rtl, grid, parasitics, electrical, power, slack, corners, macros,
         ir, exceptions, constrained, clocks, sdc, routing, goals
   PASS  record       17 of 17 items passed
   N/A   antenna, levels, faults
   SIGNOFF PASS fext-eco1: 31 passed; not applicable: antenna, levels, faults

Frozen: ports, pins, pin order, outline, placement and clock tree, 0 changes
each. Goals: cells added 46 (at most 50), nets rerouted 90 (at most 92),
89 root cycles per block (at most 90), latency 52 qtr cycles (at most 56),
die 49,575 um2. Slack: setup +28.2 ps at SS, hold +11.2 ps at FF; capture
mode hold +38.2 ps at SS, +23.8 ps at TT, +11.2 ps at FF, setup 3,844.4 ps
at SS. Drop VDD 1.10%, VSS 1.22% (at most 3%). Mutants 29 of 30 and 15 of
20. Figures from the run's report: cell area 25,189.5 um2, wire 837,807 um,
power 118.46 mW, synthesis cells 156,828, timed endpoints 165,341,
exceptions 22, excepted endpoints 49,036; the record check found all 17
within 2% of the figures that R12 recorded.

Own checks
----------

Log ``build/fext/reports/own_checks.log``, ``own checks: exit 0``.

Release layout: bench monitors in eight runs (``BENCH PASS`` each), the two
proofs behind the mutant answers (``frame_wrap``, ``request_hold``: PASS),
four-state check after reset (21 of 21), floorplan check, cell mix (5 of 5),
scan shift through all 16 chains, clock check and crossing report in six
sessions each (func, shift and capture at SS and FF).

ECO layout: the ECO's reset testbench (39 of 39), its four-state runs (22 of
22, twice), the equivalence tool's proof of the ECO layout's netlist against
the patched RTL (EQUIVALENT), clock check and crossing report in six
sessions each, cell mix (5 of 5), scan shift (16 chains) and the view check
(2,770 of 2,770).
