R13: both configurations from a clean clone, with the capture mode
==================================================================

Run R13 rebuilds release 1.0.1 and ECO 1 in a clean clone with an empty
build folder and signs off both configurations with the capture mode. It is
made by hand from the steps of ``make signoff``, not by that target in one
go, because the session's time did not allow the two sign-off runs and the
release bars on both after the record had to be renewed; what differs from
``make signoff SIGNOFF_ARGS=--release`` is stated below.

What was run
------------

In a clean clone of commit ``938ee04``, with ``build`` a link to an empty
folder:

.. code-block:: text

   make gds views feeds                                    # 7 minutes at 8 threads
   cp build/fext/1_synth.v build/fext/synth.v              # as make signoff does
   signoff run signoff/fext.toml -j 8 --record
   make -j 2 own-checks CHECK_RUN="R13 (commit 938ee04)"   # beside the sign-off run
   make eco1
   make eco1-own-checks CHECK_JOBS=2 ECO1_CHECK_RUN="R13 (ECO 1 on the R13 layout, commit 938ee04)"

Then the clone was moved to commit ``797c7c1`` (``git pull --ff-only``; it
changes only documents, ``runs/signoff.csv`` and the make targets that run
the steps above, none of which the stages' keys hold):

.. code-block:: text

   signoff run signoff/fext_eco1.toml -j 8 --release

Differences from ``make signoff SIGNOFF_ARGS=--release``: the release
configuration ran with ``--record`` instead of ``--release``, since its
record figures had to be renewed for the capture mode (``--record`` and
``--release`` do not combine); and the steps were started by hand, with the
own checks on the older form of the target (the ECO's tests and proof beside
its layout checks).

Rebuilt
-------

The release build in the clone equals the working build byte for byte in
the synthesis netlist, final DEF and SPEF, and its views equal the committed
``views/``. The ECO build equals the working one in its synthesis netlist,
final DEF, SPEF and views, and its views equal the committed ``views/eco1``.

Release configuration
---------------------

.. code-block:: text

   PASS  lock, rebuilt, size, bench, design, structure, coverage, crossings,
         equiv, lvs, gatesim, mutants, power, placement, drc, rtl, grid,
         parasitics, electrical, slack, corners, macros, ir, routing,
         constrained, clocks, sdc, exceptions, goals
   N/A   frozen, antenna, levels, faults, record (15 figures written)
   SIGNOFF PASS fext: 29 passed; not applicable: frozen, antenna, levels, faults, record

75 minutes at 8 cores. Slack: setup +28.2 ps at SS, hold +11.2 ps at FF in
all three modes; capture hold +38.2 ps at SS, setup 3,845.0 ps at SS. Timed
endpoints 165,351 (110,234 without capture), exceptions 20. Cell area,
power (118.46 mW), drop (VDD 1.10%, VSS 1.22%), clock slew (34.2 ps) and
mutants (29 of 30, 15 of 20) are those of R10.

Own checks of the release layout, all pass: floorplan check, cell mix (5 of
5), scan shift (39 of 39), four-state check (21 of 21), clock check in six
sessions, crossing report in six sessions, bench monitors in eight runs, and
the two proofs.

ECO 1
-----

``make eco1``: 46 cells added, 88 nets with changed pins, no capture hold
miss; 41 clamp gates spliced into the synthesis netlist. Own checks of the
ECO layout, all pass: the ECO's reset testbench and four-state run
(``make eco1-tests``), the equivalence tool's proof against the patched RTL
(EQUIVALENT), clock check and crossing report in six sessions each, cell mix,
scan shift and the view check (2,770 of 2,770).

The ECO configuration with the release bars, from ``797c7c1``:

.. code-block:: text

   PASS  lock, rebuilt, size, bench, structure, design, coverage, frozen,
         equiv, lvs, placement, grid, gatesim, mutants, drc, rtl, macros,
         crossings, power, parasitics, electrical, slack, corners, ir,
         routing, exceptions, clocks, constrained, sdc, goals
   PASS  record       17 of 17 items passed
   N/A   antenna, levels, faults
   SIGNOFF PASS fext-eco1: 31 passed; not applicable: antenna, levels, faults

82 minutes at 8 cores. Its record check compares the figures with those
that R12 wrote, and all lie within 2%.
