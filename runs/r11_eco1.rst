R11: ECO 1 on the release layout
================================

ECO 1 (release 1.1) clamps the 41 line outputs to 0 while the qtr domain is
in reset (see `ECO 1: line outputs held low through every reset` in the plan).
It was made on the routed release layout of R10 (release 1.0.1),
with ``make eco1``. The stage is keyed by the content of the release layout,
the patched constraints and its scripts, so it never goes back through the
base stages, and two runs gave byte-identical databases.

Change
------

Each AND gate stands beside its port buffer on the west edge, between the
output inverter and the port buffer, and takes the name that synthesis gives
the clamp's instance (``u_line_clamp.g_bit[N].u_and``). ``qtr_open`` is made
by an inverter beside ``qtr_sync[1]``, which stands by ``rst_n`` about 75 um
north of the port buffers, and one buffer drives each quarter of the gates.
Fillers were taken out only around the new cells' first places, every start
cell was locked while the new ones were legalized, and only the nets whose
pins changed lost their wires before the incremental route.

.. list-table:: Size of the change
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Planned bound
     - R11
   * - Cells added
     - 50
     - 46 (41 AND2x2, 1 INVx3, 4 BUFx4f)
   * - Nets with changed pins
     -
     - 88
   * - Nets routed again (DEF compared with the start)
     - 92
     - 90 (46 new, 44 changed, 2 of them neighbours that the router moved)
   * - Start cells moved, resized or removed
     - 0
     - 0 (273 fillers taken out, 132 put back)
   * - Router violations
     - 0
     - 0

Repair found no limit or timing miss that the change caused. Its setup pass
saw two bank ends at -6.4 ps on placement estimates, which it could not touch
because every start cell and net was held, and which meet with 26.3 ps on the
extracted wires.

Clamp timing
------------

The ``rst_n`` bound reaches the pins through the clear arc of ``qtr_sync[1]``.
The timer subtracts the line outputs' output delay from a path delay that ends
on them, so the constraint gives 3198.9 ps for a limit of 888.9 ps from port
to pin.

.. code-block:: text

   rst_n (in)                                             2.6
   input11572/Y (BUFx3_ASAP7_75t_L)                      28.6
   u_rstgen.qtr_sync[1]$_DFF_PN0_/QN (DFFASRHQNx1)      154.1
   qtr_open_inverter/Y (INVx3_ASAP7_75t_R)              198.5
   qtr_open_buffer_2/Y (BUFx4f_ASAP7_75t_R)             267.8
   u_line_clamp.g_bit[29].u_and/Y (AND2x2_ASAP7_75t_R)  307.9
   output11610/Y (BUFx2_ASAP7_75t_R)                    353.5
   line_est[29] (out)                                   354.2
   3198.9 max_delay - 2310.0 output external delay =    888.9 required
   slack (MET)                                          534.7

.. list-table:: Line outputs, flow timing on the extracted wires (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - Corner
     - Release
     - R11
   * - ``rst_n`` to the pins, slack against 888.9
     - SS / FF
     - not timed
     - 534.7 / 714.0
   * - clk_qtr setup at the pins
     - SS / FF
     - 738.3 / 919.1
     - 604.9 / 855.3
   * - clk_qtr hold at the pins
     - SS / FF
     - 300.2 / 166.3
     - 328.4 / 179.5
   * - Worst setup, whole design
     - both
     - 26.3
     - 26.3
   * - Worst hold, whole design
     - both
     - 11.8
     - 11.8

The clear-to-output arc of the synchronizer takes 125 ps at SS, about twice
the plan's estimate, and the path as a whole matches the planned 350 ps.

Capture mode
------------

In capture mode the worst hold is 38.5 ps at SS and 11.8 ps at FF on both the
release and the patched layout, so the capture step added no delay cell. On a
trial with a margin of 14 ps it put one HB1xp67 in front of each of six
capturing pins, each beside its pin, and functional setup at those pins fell
by 28 to 45 ps from over 690 ps.

Sign-off
--------

Sign-off ran on this layout with its own configuration, which holds the
ports, pins, pin order, outline, placement and clock trees of the release
layout frozen. The first run of the logic, timing and layout groups together
was stopped twice by the machine running out of memory, so the groups were run
apart. The timing group passed every check:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          22 of 22 items passed
   figures: period_ns=0.8889 setup_slack_ns=0.028204 hold_slack_ns=0.011195

.. list-table:: Sign-off slack (ps)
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

Setup and hold are those of R10 to the tenth of a picosecond. In the first
combined run size, structure, crossings, frozen, placement, grid and rtl
passed, and equiv stopped with 391 twiddle-multiplier registers undecided
against a synthesis of the patched RTL under the patched constraints. That
synthesis had taken the clock to be out of reach and rebuilt the arithmetic,
so the patched RTL is now synthesized with the release constraints, which
meet the clock as the release synthesis did. A second run of equiv, frozen,
routing, rebuilt and goals on that netlist passed frozen (46 cells added, 90 nets routed again,
none moved, resized or removed), routing (no marker, no open or short)
and rebuilt, but equiv still left 343 twiddle-multiplier registers undecided,
so it fails. The layout's arithmetic comes from the release synthesis and its
repair, not from a new synthesis. A netlist made by splicing the clamp into
the release synthesis, as the layout was, is the likely remedy, and it is
untried. The goals check also failed on the three locked goals whose figures
(bench cycles, latency, die area) only the other groups measure.

The equivalence tool's own proof of the layout netlist against the patched
RTL (``make eco1-equiv``) ran out of its 40-minute budget without a verdict,
which counts as a failure.

Not run: the layout group's power and IR checks, macros, the function group,
decks, and a sign-off mode for capture, whose constraints are not yet in the
sources.
