R9: the closing and release run
===============================

Run R8 failed one sign-off item: the root mux output reached the counter's
fifteen registers with 63.4 ps of slew at the typical corner, against 60 ps.
In this run a BUFx4f beside them drives their clock pins, and the three tree
gates stay alone on the mux output (commit ``22a9167``, flow from
synthesis). The clock slew at register clock pins is now 34.2 ps at most.

Release sign-off
----------------

A whole run of the sign-off command with the release bars (``--release``,
``-j 4``, 79 minutes) passed every check on this layout, with an empty open
items list:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed
   figures: bench_root_cycles_per_block=89 bench_latency_qtr_cycles=52 synth_cells=1.5679e+05
            die_area_um2=49575 cell_area_um2=25188 power_mw=118.46 setup_slack_ns=0.028202
            hold_slack_ns=0.011195
   SIGNOFF PASS fext: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table:: Main figures, R8 and R9
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R8 (whole run, recorded)
     - R9 (release run)
   * - Setup slack, SS
     - +30.6 ps
     - +28.2 ps
   * - Hold slack, FF
     - +11.5 ps
     - +11.2 ps
   * - Static drop, VDD / VSS
     - 1.09% / 1.18%
     - 1.10% / 1.22%
   * - Power
     - 118.48 mW
     - 118.46 mW
   * - Clock slew at register pins, TT
     - 63.4 ps (failed)
     - 34.2 ps

The release run compares every main figure with ``runs/signoff.csv``, which
the whole run on R8 wrote, and each lies within 2%, so the file was not
written again.

Own checks
----------

On this layout every own check passes (``make own-checks``, ``make
check-own-cases``, ``make formal-cases``): the clock check in func and shift
at SS and FF (insertion 298.4, 304.4 and 305.4 ps on the three trees at SS,
worst launch and capture skew 17.6 ps at SS and 8.6 ps at FF), the crossing
report (46 checks in func and 39 in shift at each corner), the scan shift
through all 16 chains, the four-state check (21 of 21), the cell mix (SLVT
0.41%), the floorplan check, the bench monitors and the two proofs. Each
check rejected its bad input. The first clock check on this layout failed,
because it took the buffered counter registers for clk_root sinks (189.5 ps
of skew); the script now follows buffers on the gates' clock net
(``c9860ab``), and the figures above are from that script.

The hand-off views were rebuilt from this layout and committed with it, and
sign-off's rebuilt check compared all eight against the built ones. The
landing checks passed on a clean clone of ``b581e57`` in 8.5 minutes.

Not checked: a two-state run with the reset edge counter preset full at
power-up (design review, CL-3), and a sign-off mode for scan capture (CL-1).
