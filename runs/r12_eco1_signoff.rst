R12: ECO 1 signed off, with the capture mode
=============================================

Run R12 is the first whole sign-off run of the ECO configuration
(``signoff/fext_eco1.toml``) on the ECO 1 layout, with the capture mode. It
also wrote the configuration's figures into ``runs/signoff.csv``.

What was run
------------

A release build made earlier from an empty build folder in a clean clone (of
commit ``9271d0a``, whose flow is this tree's) was copied into the working
build folder; ``make gds
views feeds`` found every stage's key unchanged and rebuilt nothing, and the
built views equal the committed ones byte for byte. Then, from commit
``fb22793``:

- ``make eco1-src eco1-layout`` (ECO stage at 4 threads, 46 cells added,
  88 nets with changed pins, no capture hold miss under 5 ps at either corner,
  so no delay cell), ``make eco1-synth`` (the release synthesis netlist with
  the clamp spliced in: the inverter and 41 gates), ``make eco1`` (capture
  hold of the patched layout: worst 38.5 ps at SS and 11.8 ps at FF, no miss).
- ``make eco1-publish``: the ECO's LEF, Liberty and pin order were unchanged;
  its functional and shift constraints changed to the derated arrivals (they
  had been written before that change), and the capture constraints were new.

From commit ``a061f59`` (``signoff/pending`` removed, see below):

.. code-block:: text

   signoff run signoff/fext_eco1.toml -j 8 --record

Result
------

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  rebuilt      8 of 8 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        17 of 17 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    12 of 12 items passed
   PASS  coverage     3 of 3 items passed
   PASS  frozen       6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  power        4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  macros       15 of 15 items passed
   PASS  slack        63 of 63 items passed
   PASS  corners      14 of 14 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       21 of 21 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          31 of 31 items passed
   PASS  goals        5 of 5 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fext-eco1: 30 passed; not applicable: antenna, levels, faults, record

The run took 89 minutes at 8 cores; the timing group's single-threaded audits
of the three modes at SS were its last 40 minutes.

.. list-table:: Sign-off slack of the ECO layout, R12 (ps)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode
     - Check
     - SS
     - TT
     - FF
   * - func
     - setup
     - 28.2
     - 159.7
     - 233.2
   * - func
     - hold
     - 37.5
     - 23.8
     - 11.2
   * - shift
     - setup
     - 3,844.4
     - 4,144.7
     - 4,303.0
   * - shift
     - hold
     - 38.2
     - 23.8
     - 11.2
   * - capture
     - setup
     - 3,844.4
     - 4,144.7
     - 4,303.0
   * - capture
     - hold
     - 38.2
     - 23.8
     - 11.2

Other figures of the run: frozen 0 changes in ports, pins, pin order,
outline, placement of the start cells and clock trees; cells added 46 (goal
at most 50), nets routed again 90 (at most 92); cell area 25,189.5 um2
(R10: 25,185.4), 170,431 placed cells; 156,828 cells in the synthesis netlist
(the release's 156,786 and the 42 spliced cells); wire length 837,807 um;
power 118.46 mW (52.19 mW in the memories); static drop VDD 1.10%, VSS 1.22%;
clock slew 34.2 ps; mutants 29 of 30 and 15 of 20 in control, with the same
six survivors as the release (the one clamp mutant drawn, pin A of bit 11
inverted, is caught by the sync test); gate-level bench 24 of 24; the rtl
check rests 2,433 of 82,959 compare points on 20,000 random cycles, as the
release's does. The timed endpoints rose from 110,234 to 165,341 and the
excepted endpoints from 296 to 49,036, because the capture mode is timed
and the ECO's constraints cut ``rst_n`` from every register data pin.

Own checks on the R12 layout
----------------------------

Run from commit ``fb22793`` on the same ECO layout, with the patched
constraints:

- Clock check, six sessions (func, shift, capture at SS and FF): all pass.
  Insertion at SS 298.4 / 304.4 / 305.5 ps (limits 350 / 420 / 420), skew
  within each clock at most 22.2 ps, between clocks at most 17.6 ps.
- Crossing report, six sessions: 46, 46, 39, 39, 55 and 55 checks pass
  (``doc/reports/crossing_report_eco1.rst``).
- Cell mix 5 of 5 (SLVT 705 of 170,431), scan shift through all 16 chains
  (39 of 39), view check 2,770 of 2,770 (models within 0.81 ps of the block,
  standalone port slacks within 0.05 ps in all three modes at SS and FF).
- The equivalence tool's proof of the ECO layout's logic netlist against the
  patched RTL (``make eco1-equiv``): EQUIVALENT in about three minutes, with
  the release synthesis stages as hints.

Not run on this layout: ``make eco1-tests`` (run on the same patched sources
in R11 and again in R13), the bench monitors and the two proofs, whose RTL the
ECO does not change.

What went wrong on the way
--------------------------

- The first start of this run, from ``fb22793``, failed only its equiv check:
  the proof itself passed, but ``signoff/pending`` still held the row for it,
  and sign-off fails a pending row under which nothing fails. That run was
  stopped after 17 minutes, the row was removed (``a061f59``) and the run
  started again.
- A dry run (``make -n signoff``) of the restructured sign-off target ran its
  recursive make lines, as make does, and so started a sign-off run of the
  release configuration in the working build. It was stopped after about 25
  minutes; nothing of it is used.
