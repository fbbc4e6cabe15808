R10: the reproducible release 1.0.1
===================================

Release 1.0 was not rebuilt by a clean checkout. A clean clone of its last
commit, built from an empty folder on a second machine of this kind, ended
its release run in ``SIGNOFF FAIL`` on the rebuilt check alone:

.. code-block:: text

   FAIL  rebuilt      5 of 8 items passed
     fail views/fext_SS.lib: 36 entries differ ...: lu_table_template/index_2 (0.217 against 0.195),
          fext/reg_ack/capacitance (0.2170 against 0.1950) and 31 more

The abstract, the pin order, both standalone constraint files and the feed
points came out equal, but the layout did not. The wire on ``reg_ack``
differed, the cell area read 25,185 against 25,188 um2, and the crossing
report moved the worst clk_half to clk_root hold path at FF from
``u_fwd_xform.out_word[22]`` (77.2 ps) to ``out_word[16]`` (81.5 ps).

Search for the first stage that differs
---------------------------------------

Every build below started from commit ``774ff55`` on one machine and was
compared with build A, stage by stage, on the synthesized netlist and on the
DEF written after each stage (floorplan, global placement, detailed
placement, clock trees, routing, ECO, final), on the final parasitics and on
the views.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Build
     - What differed from build A
     - Result
   * - B
     - A second clean clone, built side by side with A
     - Every stage equal, byte for byte
   * - E1
     - The C library's AVX and FMA code paths switched off
       (``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-AVX,-FMA4``)
     - Every stage equal
   * - E2
     - The layout tool's scripts interpreted, without machine code
     - Every stage equal
   * - E3
     - 4 threads in place of 8
     - Every stage and every view equal
   * - E4
     - 8 threads on 3 cores (``taskset``), so every step ran slower
     - Every stage equal
   * - E5, E6
     - Placement seed and effort variables set in the environment
     - Global placement equal

So the flow repeats exactly on this machine whatever its load, thread count
or math library path. Build A's views and crossing report then gave every
figure that the second machine's rebuild gave: ``reg_ack`` at 0.195 fF and
the clk_half to clk_root hold path at ``out_word[16]`` with 81.5 ps (the
report's 30 changed lines are the same). Two machines therefore agree, and
only the layout of run R9 stands apart.

Cause
-----

Run R9's layout came from a build folder that had been built stage by stage
over several commits, and its release run read a saved copy of that folder.
A stage there is rebuilt only when its content key changes, and the keys held
neither the thread count nor anything that the flow reads from outside the
repository: the kit's cell views and scripts, and the port budget procedures
of the sign-off kit that the constraints source. A stage kept from a run
that differed in one of these would not be rebuilt. That folder no longer
exists, so which input differed there cannot be shown. No clean build has
reproduced R9's layout, and none is expected to.

Fix
---

Every stage key now holds the thread count and a sum of the kit files and the
port budget procedures, and a stage stops if they are missing. The release
views were taken from a clean build (commit ``117af08``). ``make signoff``
writes the crossing report into the build folder, and ``make publish`` copies
the views, feed points and report into the work tree on purpose, so that a
clean checkout stays clean.

Release runs
------------

Run 1 was made in a clean clone of commit ``ac7add8`` with an empty build
folder, by ``make signoff SIGNOFF_ARGS=--release``. Its synthesized netlist,
every stage's DEF, the final parasitics and every view equal those of build A,
and its views equal the committed ones byte for byte:

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 0 s
   PASS  slack        42 of 42 items passed, 2520 s
   PASS  ir           2 of 2 items passed, 2920 s
   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_root_cycles_per_block=89 bench_latency_qtr_cycles=52 synth_cells=1.5679e+05
            die_area_um2=49575 core_area_um2=47676 cell_area_um2=25185 power_mw=118.46
            setup_slack_ns=0.028204 hold_slack_ns=0.011195
   SIGNOFF PASS fext: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check then passed on its layout: floorplan check, cell mix (SLVT
0.41% of 170,385 cells), scan shift through all 16 chains, four-state check
(21 of 21), clock check in both modes at both corners (insertion 298.4,
304.4 and 305.4 ps at SS, launch and capture within 17.6 ps), crossing report
(regenerated into ``doc/reports/crossing_report.rst``), bench monitors and
both proofs. The clock trees are those of R9, so every clock check figure
equals R9's.


Run 2 was made the same way in a second clean clone of ``ac7add8`` with an
empty build folder, after run 1 had ended. Its synthesized netlist, final DEF
and parasitics equal run 1's byte for byte, its views and feed points equal
the committed ones, and its release run ends the same way, with the same
figures:

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  slack        42 of 42 items passed, 3366 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=25185 ... power_mw=118.46 setup_slack_ns=0.028204 hold_slack_ns=0.011195
   SIGNOFF PASS fext: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check then passed on run 2's layout as well (``make signoff``
ended with status 0): floorplan check, cell mix, scan shift through all 16
chains, four-state check, clock check and crossing report in both modes at
both corners with run 1's figures, bench monitors and both proofs.

.. list-table:: Main figures, R9 and R10
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R9
     - R10
   * - Setup slack, SS
     - +28.202 ps
     - +28.204 ps
   * - Hold slack, FF
     - +11.195 ps
     - +11.195 ps
   * - Cell area
     - 25,188 um2
     - 25,185 um2
   * - Static drop, VDD / VSS
     - 1.10% / 1.22%
     - 1.10% / 1.22%
   * - Power
     - 118.46 mW
     - 118.46 mW
   * - ``reg_ack`` output capacitance in the SS model
     - 0.217 fF
     - 0.195 fF

Worst paths
-----------

``runs/r10_worst_paths.txt`` lists, for each clock and each pair of the
three related clocks, the worst setup path at SS and the worst hold path at
FF in the functional and the shift mode, with its start point, end point,
slack and last steps. The paths come from the project's own timing sessions
on the R10 layout (``scripts/worst_paths.tcl``, one mode and corner each),
because sign-off's reports keep only five paths for each capturing clock.
Beside each path stands sign-off's slack at the same end, read from its
timing tables. Most agree within 3 ps. The own sessions read clk_half to
clk_half setup 21.8 ps worse than sign-off (47.7 against 69.5 ps), and where
sign-off's worst path to an end comes from another clock the table says so.
The worst clk_root to clk_qtr setup path starts at a scan input, which the
functional mode bounds by its 5 ns shift budget.

.. list-table:: Worst slack by clock pair, run R10 (ps, own sessions)
   :header-rows: 1

   * - Pair
     - Setup, SS, func
     - Hold, FF, func
   * - clk_root to clk_root
     - 26.2
     - 11.9
   * - clk_half to clk_half
     - 47.7
     - 12.0
   * - clk_qtr to clk_qtr
     - 697.5
     - 13.2
   * - clk_reg to clk_reg
     - 10,804.1
     - 15.5
   * - clk_root to clk_half
     - 162.2
     - 22.9
   * - clk_half to clk_root
     - 205.3
     - 26.6
   * - clk_root to clk_qtr
     - 4,219.2 (scan input)
     - 97.6
   * - clk_qtr to clk_root
     - 525.9
     - 35.8
   * - clk_qtr to clk_half
     - 645.6
     - 23.1
   * - clk_half to clk_qtr
     - no path
     - no path
   * - scan_clk, shift mode
     - 3,840.2
     - 11.9
