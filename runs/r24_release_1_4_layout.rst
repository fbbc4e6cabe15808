R24: release 1.4's layout, record run
=====================================

Run R24 lays out release 1.4 from its sources, MUTE and the register port's
reset mend included, and renews the rows of ``fext`` in
``runs/signoff.csv``. It is a ``--record`` run; the release run is R25.

What was run
------------

.. code-block:: text

   make gds THREADS=8                       # working build, empty folder
   make -j6 publish CHECK_RUN=R24           # views and crossing report, commit 7af5dc4
   make signoff SIGNOFF_ARGS=--record THREADS=8      # commit 03311d6

The machine was new, so the build folder started empty. The flow took 5.5
minutes from synthesis to GDS. The first start of the sign-off run, at commit
7af5dc4, was stopped at its lock check: the fold of ECO 2 had patched the
locked testbench and model in place (lock 2 of 3 files changed). Commit
03311d6 restored them and made the MUTE bench a generated copy in
``tb/mute``, and the run was started again. It used four jobs, with the own
checks beside it two at a time, and nothing else ran on the machine. It took
81 minutes.

Layout
------

Synthesis gives 158,293 cells (157,797 for release 1.3's base), and the
outline, which follows the netlist at 53% starting utilization, grows to
175.878 x 281.340 um. Global routing ends with 64 tracks of overflow on 64
gcell edges, none short of tracks, and the detailed router ends with 0
violations. The timing ECO leaves setup at +40.8 ps and hold at +12.0 ps.

Sign-off
--------

.. code-block:: text

   PASS  lock, rebuilt (9 of 9), size, design, structure, bench, coverage,
         lvs, equiv, grid, placement, crossings, rtl, parasitics,
         electrical, slack (63 of 63), corners, gatesim, power, macros, drc,
         mutants, exceptions, constrained, clocks, sdc, ir, routing, goals
   N/A   frozen, antenna, levels, faults, record
   SIGNOFF PASS fext: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Release 1.3's base (run R20), its ECO 2 (run R21) and release 1.4 (run R24)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - R20
     - R21
     - R24
   * - Power on the workload (TT)
     - 87.88 mW
     - 87.89 mW
     - 89.22 mW
   * - Memories, flops, clock, logic
     - 30.10, 26.20, 10.41, 21.17 mW
     -
     - 30.10, 26.20, 10.99, 21.94 mW
   * - Worst setup slack (SS)
     - +34.5 ps
     - +34.5 ps
     - +40.8 ps
   * - Worst hold slack (FF)
     - +11.4 ps
     - +11.4 ps
     - +11.7 ps
   * - Static drop, VDD and VSS
     - 1.00%, 1.19%
     - 1.00%, 1.19%
     - 0.95%, 1.25%
   * - Clock slew
     - 34.5 ps
     - 34.5 ps
     - 27.3 ps
   * - Die area
     - 49,388 um2
     - 49,388 um2
     - 49,482 um2 (goal 49,575)
   * - Cell area
     - 25,375.7 um2
     - 25,375.7 um2
     - 26,001.1 um2
   * - Placed cells
     - 172,104
     - 172,104
     - 178,206
   * - Wire
     - 850,834 um
     - 854,684 um
     - 856,847 um
   * - Crossings
     - 852
     - 896
     - 892
   * - Exceptions, excepted endpoints
     - 21, 607
     - 21, 615
     - 21, 615

The power grows by 1.34 mW, 0.58 mW of it in the clock trees and 0.77 mW in
the other logic, and the placed cells by 6,102. Neither was traced further
in this run: both are the figures of a new placement of a netlist that grew
by 496 cells, and both stay within their goals. The excepted endpoints
equal ECO 2's count, eight more than release 1.3's base; they were not
compared endpoint by endpoint. The crossings are release 1.3's base and the
40 from the request fields into the MUTE registers that ECO 2 also had,
without ECO 2's four from its clk_reg-side MUTE read.

Own checks
----------

Every own check passed beside the run but two, and both passed when run
again on the same build after the cause was mended:

- The request-level proof did not elaborate, because its wrapper connects
  ``fext_regs`` by ``.*`` and lacked the ``cfg_mute`` output. With the wire
  declared (commit 18e6508) both proofs pass on the release 1.4 RTL.
- The excepted endpoint list counted 615 at SS against the 607 that
  ``runs/signoff.csv`` held before this run renewed it. Run again against
  the new record it passes, 11 of 11.

The others: the floorplan check, the spare check (96 of 96 sets
complete), cell mix (SLVT 0.59% of 178,206 cells, starting utilization
53.00%), scan shift through the 16 chains (27,174 flops, 40 unused spare
flops left out), the four-state check, the clamp tests (39 of 39), the
netlist reset runs, the clock check, the gate enable check, the crossing
report, the clamp bound comparison (clamp slack 699.6 ps at SS), the check
of the views (2,770 of 2,770), equivalence of the final netlist with the RTL
(EQUIVALENT), the bench monitors, the five MUTE runs, the bench copy check,
and the register port's reset runs (2,574 scenarios in each of five seeds,
0 failed) with both bad cases rejected.

.. list-table:: Clock check, func mode, SS, spare flops included
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - Insertion, registers
     - Insertion, memories
     - Skew
   * - clk_root (limit 350 ps)
     - 336.7 ps
     - 349.9 ps
     - 18.3 ps
   * - clk_half (limit 420 ps)
     - 326.5 ps
     - 346.1 ps
     - 11.6 ps
   * - clk_qtr (limit 420 ps)
     - 339.0 ps
     - 350.1 ps
     - 14.6 ps

The root memory insertion of 349.9 ps leaves 0.1 ps to its limit, against
4.8 ps in release 1.3. It passes, but any change to the root tree must be
judged against it. The worst skew between launch and capture among the three
clocks is 16.1 ps at SS and 13.2 ps at FF.

Memory
------

The memory watch read a peak of 36.0 GB in use of the machine's 47.2 GB,
from 1.8 GB before the start.
