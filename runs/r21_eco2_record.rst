R21: ECO 2's record run
=======================

Run R21 signs off the ECO 2 layout (configuration ``fext-eco2``) with
``--record`` and writes its rows of ``runs/signoff.csv``. It is the second
start of R21: the first was stopped when the own checks' sub-make rebuilt
the ECO's folder with the base flow (design review, RV-5). It is a record
run, not the release run of both configurations.

What was run
------------

.. code-block:: text

   make eco2-signoff SIGNOFF_ARGS=--record THREADS=8       # commit 6c8df75

The ECO layout was already built in the working build folder; its stages
found their inputs unchanged, and only the patched copy of the sources was
made again, after the commits to the documents that it copies. Sign-off ran
with four jobs and the own checks beside it two at a time, with nothing
else on the machine. Sign-off took 79 minutes, the whole target 85. The
memory watch read a peak of 37.7 GB in use of 47.2 GB, from 0.9 GB before
the start.

Sign-off
--------

.. code-block:: text

   PASS  lock, rebuilt (9 of 9), size, structure, bench, design, coverage,
         frozen (16 of 16), lvs, grid, equiv, crossings (13 of 13),
         placement, rtl, gatesim, electrical, parasitics, slack (63 of 63),
         corners, power, macros, drc, mutants, ir, routing, exceptions,
         constrained, clocks, sdc, goals (8 of 8)
   N/A   antenna, levels, faults, record
   SIGNOFF PASS fext-eco2: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` reports 0 changes in placement, base layers, pins, pin order,
outline and each of M5 to M9 and V4 to V9 against the base's routed layout.
``goals`` holds cells added, removed, resized and moved at 0 and reports
``nets_rerouted = 159``.

.. list-table:: Release 1.3's base (run R20) and ECO 2 (run R21)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R20, fext
     - R21, fext-eco2
   * - Power on the workload (TT)
     - 87.88 mW
     - 87.89 mW
   * - Worst setup slack (SS)
     - +34.5 ps
     - +34.5 ps (func SS; shift and capture +3,807.6 ps)
   * - Worst hold slack (FF)
     - +11.4 ps
     - +11.4 ps (all three modes)
   * - Static drop, VDD and VSS
     - 1.00%, 1.19%
     - 1.00%, 1.19%
   * - Clock slew
     - 34.5 ps
     - 34.5 ps
   * - Cell area, placed cells
     - 25,375.7 um2, 172,104
     - 25,375.7 um2, 172,104
   * - Wire, vias
     - 850,834 um, 1,551,332
     - 854,684 um, 1,553,310
   * - Cells of the synthesized netlist
     - 157,797
     - 158,146 (the ECO RTL's own synthesis, which equiv compares with)
   * - Exceptions, excepted endpoints
     - 21, 607
     - 21, 615
   * - Mutants caught, in control
     - 29 of 30, 15 of 20
     - 29 of 30, 15 of 20
   * - Cells added, removed, resized, moved; nets rerouted
     - (new layout)
     - 0, 0, 0, 0; 159

The ECO layout has 3,850 um more wire, all of the change on M2 to M4, and
1,978 more vias. The eight more excepted endpoints are the D pins of the
four MUTE flops, counted once under each of the two clk_reg to clk_root
lines of the functional constraints (the one-period bound and the dropped
hold check), which the register port's write data reaches like the other
CTRL bits; the own check lists them by name. The MUTE read-back towards
clk_reg ends on read data registers that were already counted.

Own checks
----------

Beside the sign-off run, all own checks of the ECO layout passed but two,
so the target ended with ``own checks: exit 1``:

- Passed: scan shift through the 16 chains at their new lengths (27,174
  scan flops, 32 unused spare flops left out, longest chain 1,817), the
  netlist reset runs (four-state 12 of 12 and the clamp's pattern 39 of 39
  in both starts), the clock check in all six sessions (insertion at most
  345.2 / 345.9 / 358.2 ps at SS, skew at most 18.1 ps, launch to capture
  at most 13.4 ps at SS and 16.1 ps at FF), the gate enable check, the
  crossing report, the clamp bound comparison (clamp slack 485.0 ps at SS),
  the check of the views (2,770 of 2,770), the spare report (86 spares
  used, 68 of 96 sets complete, largest distance 47.08 um, reported and
  not judged), the wiring check (every unchanged net and every shape above
  M4 equal to the base's; 901,903 components and 176 pins identical), and
  the released-RTL bench (all 6 MUTE runs fail on the released sources, as
  they must).
- Failed: ``make excepted-endpoints`` listed 615 excepted endpoints at SS,
  but ``runs/signoff.csv`` had no ``fext-eco2`` rows until this run wrote
  them, so the comparison had nothing to meet. The rows are now committed.
- Failed: ``make equivalence``. The own equivalence check of the ECO
  layout netlist with the ECO RTL ended undecided (exit 2): its search had
  no hints, since the ECO's folder holds no synthesis stages, and used up
  its 2,400 s budget without relating the registers. An undecided proof is
  a failure. ``scripts/eco2_equiv_hints.py`` (commit 1edf9b6) now gives it
  the ECO RTL's synthesis stages with the eight new registers pointed at
  their spare flops; on R21's layout the check then ends EQUIVALENT in 3
  minutes. Sign-off's own equiv check, against the ECO RTL's synthesized
  netlist, passed in this run.

Both are to pass in the release run of both configurations.

Worst paths
-----------

``make eco2-worst-paths`` on this run's timing tables and ``make
worst-paths`` on run R20's wrote the worst paths of both configurations.
The release run R23 gave the same text, which stands in
``runs/r23_worst_paths.txt``.
