==========================
Palomar-FEXT integration
==========================

fext is one flat hard block of 175.878 x 281.340 um on ASAP7, with 12 SRAM
macros inside. You place it as a macro in the PHY top, join its supplies from
M8 and route to its pins at the edges. This guide tells you which views to
read and how they were made. The figures below are those of release 1.4,
from the layout of run R24, which the release run R25 rebuilt exactly from a
clean checkout, unless they name another run.

Release 1.4
===========

Release 1.4 is a new layout of the block from its RTL. The RTL now holds
MUTE, which release 1.3 added as ECO 2 (interface description, "Muting"),
and the register port's mended reset decision. What changes for you against
release 1.3's ECO 2 (configuration ``fext-eco2``):

- The block is 175.878 x 281.340 um, 0.162 um wider and 0.270 um taller,
  because the outline follows the netlist. Every pin keeps its edge, layer
  and group of the edge, but its position and its place in the pin order
  change: take both from ``fext_pins.csv`` or the abstract.
- Every view is new: the abstract, the timing models, the standalone
  constraints, the GDS, the netlists and the parasitics. Time the block with
  release 1.4's models.
- The register port sees a falling ``rst_n`` at the second clk_reg edge
  after the fall, or the third, where release 1.3 saw it at the first. A
  request acknowledged before that edge completes with its data. The
  interface description's row "Request pending when ``rst_n`` falls" gives
  the rule. The minimum reset lengths and the first access after a reset do
  not change.
- ID reads 0xFE02 and MUTE works as in ECO 2. Sign-off's bench, the
  locked testbench and model, checks both (run R26). The block draws
  89.22 mW on the workload at TT.
- The 1,712 spare cells are placed again: all 96 sets are complete.

Release 1.3's views and notes are in commit ``bfbac13``, release 1.2's in
``ed67adc`` and release 1.1's in ``29eb09b``.

Views
=====

``make views`` builds every view from the final layout into
``build/fext/views``. The abstract, the timing models, the standalone
constraints and the pin order are also kept in ``views/``, and sign-off checks
that they equal the rebuilt ones. The others are large and are only built.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - File
     - Kept
     - Contents
   * - ``fext.lef``
     - yes
     - Abstract: size, signal pins, supply pins, obstructions
   * - ``fext_SS.lib``, ``fext_TT.lib``, ``fext_FF.lib``
     - yes
     - Timing model of the cell ``fext``, in libraries ``fext_SS`` and so on
   * - ``fext_func.sdc``, ``fext_shift.sdc``, ``fext_capture.sdc``
     - yes
     - The block's constraints, with the clock arrivals as numbers
   * - ``fext_pins.csv``
     - yes
     - Pin order: edge, layer, position and place along the edge
   * - ``final.gds`` (in ``build/fext``)
     - no
     - Layout, merged with the cells and the memories
   * - ``fext.v``
     - no
     - Final netlist, with fill and tap cells
   * - ``fext_logic.v``
     - no
     - Final netlist without fill, tap and decap cells
   * - ``fext_SS.spef``, ``fext_TT.spef``, ``fext_FF.spef``
     - no
     - Parasitics of the routed wires

The kit has one set of extraction rules, so the three parasitics files are the
same extraction. Use ``fext_logic.v`` for simulation and equivalence checks,
and ``fext.v`` where the physical cells must be seen, as in LVS.

Corners and derates
===================

The cells are timed at the kit's SS, TT and FF corners. The memories have a
typical view only, which serves all three. Each timing model was written in a
session with its own corner alone loaded, from the block's functional
constraints, with the block's derates: 5% early and late on cells and nets,
and 10% on the memories.

The setup and hold figures of a model already contain these derates. Its
delay arcs, clock to output, do not: derate the fext instance like any other
cell at the top (5%), and you get the block's own output times.

Timing models
=============

The models describe functional mode. The constraints had no
``set_driving_cell`` when the models were written, so no port driver is
counted into any arc, and you add your own drivers at the top. Time the models
with propagated clocks. With ideal clocks, the timer moves the capturing edge
by the model's clock tree path, and the setup and hold figures are then wrong.

clk_half and clk_qtr are made inside the block, so every arc of the line
ports is related to ``clk_root``. The line ports carry one word per clk_qtr
cycle, which is four clk_root cycles, and your constraints must allow them
that. The register port is related to ``clk_reg``. The setup arcs of the
resets and the scan ports stand for paths that the block bounds by
``set_max_delay`` rather than by a clock. Shift and capture have no model, so
time them flat, with the netlist, the parasitics and ``fext_shift.sdc`` or
``fext_capture.sdc``.

``make check-views`` reads the abstract and the three models back and times
the block alone from them. Every port's setup, hold and clock-to-output then
agrees with the routed block's own timing at the same corner to within 2 ps,
with zero input slew and no load. The same target also times the routed block
in each mode at SS and FF twice, under its own constraints and under the
standalone ones, and every port's worst setup and hold slack must agree to
within 1 ps.

Standalone constraints
======================

The block's own constraints count the port budgets of ``clk_sync``, the
register port and, in shift and capture, every data port from one register of
the clock, the one whose arrival lies nearest the mean arrival at the block's
registers. The standalone files name that register and hold its arrivals as
numbers for each corner. Set ``fext_corner`` to ``SS``, ``TT`` or ``FF``
before you read a file (``SS`` is the default).

An input budget is the number in the block's constraints plus the register's
derated arrival, the late one for ``-max`` and the early one for ``-min``,
which is what the block's own constraints amount to. An output budget keeps
its number and names the register with ``-reference_pin``. The timer credits
the common part of that register's clock path and the launching register's
(clock reconvergence pessimism removal), and a plain number can't carry that
credit. On release 1.2's layout (run R17), with the late arrival in its
place, the register port's outputs read 5.1 ps better at SS than under the
block's own constraints.

The files name the block's inner pins (the reference registers, and the gate
outputs where clk_half and clk_qtr are created), so read them on the flat
netlist. In shift and capture ``scan_mode`` holds the three tree gates open
through their test enable, and OpenSTA passes no rising edge through a clock
gate whose test enable is held at 1. Leave ``scan_mode`` free when you time
these modes (and ``scan_en`` too in shift). Only scan_clk is defined there, so
the clock muxes still pass it alone.

.. list-table:: Reference registers' clock arrivals, late and early, release 1.4 layout (ps)
   :header-rows: 1

   * - Clock
     - Modes
     - SS
     - TT
     - FF
   * - clk_root
     - func
     - 325.0, 278.3
     - 247.1, 209.8
     - 204.4, 174.0
   * - clk_reg
     - func
     - 322.5, 278.7
     - 240.8, 208.9
     - 194.5, 169.4
   * - scan_clk
     - shift, capture
     - 414.5, 353.3
     - 301.0, 258.0
     - 240.1, 206.6

Pins and edges
==============

Every signal pin lies on the die's edge, on M4 along the left edge and on M5
along the top and bottom edges. The right edge has no pins. The pin order
numbers the pins of each edge from left to right along the bottom and top
edges and from bottom to top along the left edge.

.. list-table:: Signal pins by edge, release 1.4
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - left
     - M4
     - 94
   * - bottom
     - M5
     - 35
   * - top
     - M5
     - 45

Supplies and IR drop
====================

VDD and VSS are pins on the block's M7 straps, 0.544 um wide, 5.4 um apart
for each net and running the height of the core. Connect them from M8
straps. The block's static drop was judged with an M8 strap of each net over
each of the block's core M6 straps of that net, that is VDD at y = 10.26 +
10.8 k um and VSS at y = 4.86 + 10.8 k um from the die's lower edge, each
joined to every M7 strap of its net that it crosses by a via array about
1.6 um long. Your grid should land at least that densely. The block's drop
then stays within its share of the budget (see the targets table of the
README, at the typical corner), and your grid's own drop comes on top.
The abstract obstructs M1 to M7 over the whole block and leaves M8 and M9
free, so your grid and your wires may cross the block on those two layers.

Clocks
======

``clk_root`` is the only functional clock you supply for the data path. The
block makes clk_half and clk_qtr itself, from three like clock gates on its
root mux, and no clock leaves the block. ``clk_reg`` is asynchronous to
``clk_root``. The block's trees are balanced to one insertion target, so the
three clocks arrive together at the registers (figures in the targets table
of the README and in the standalone constraints).

``clk_sync`` is timed as an input against ``clk_root``: half a root period
at most and 0 at least, counted from the root registers' mean clock arrival.
Drive it from a register on your clk_root tree next to the block. The line
ports are timed against the clk_qtr edge at the block's ``clk_root`` pin,
with 2.31 ns input and output delay at most and 0 at least. The register
port has 8 ns input and output delay against ``clk_reg``.

The DSP has 16 clk_qtr cycles between the estimate of a block and the error
of the same block returning, as the interface specification states.

Resets
======

``rst_n`` resets the root, half and qtr domains and ``rst_reg_n`` the
register port. Both are asserted asynchronously and released through the
block's own synchronizers, so you need not time them against a clock.
Hold ``rst_n`` low for at least 32 clk_root cycles and 3 clk_reg cycles, and
``rst_reg_n`` for at least 4 clk_reg cycles. Pulse ``clk_sync`` once after
each ``rst_n``, before any line traffic.

Scan
====

The block has 16 scan chains between ``scan_in[i]`` and ``scan_out[i]``,
shifted by ``scan_clk`` at up to 100 MHz. Set ``scan_mode`` to 1 for capture
and shift, and ``scan_en`` to 1 for shift. Hold ``rst_n`` and ``rst_reg_n``
high while in scan, and pulse ``rst_n`` after you leave it. The scan flop
has only an inverted output, so each chain inverts its data at every flop.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Tree
     - Flops each
   * - 0
     - clk_qtr
     - 1,360
   * - 1, 3 to 10
     - clk_root
     - 1,668 or 1,669
   * - 2
     - clk_root, then clk_reg behind a lockup latch
     - 1,714
   * - 11 to 15
     - clk_half
     - 1,816 or 1,817

Keep-outs
=========

Leave M1 to M7 to the block over its whole outline. The block keeps 5 um
free of standard cells in front of each pin edge inside its core, for its
port buffers and hold buffers, and the memories have a 1 um halo.

What to check in flat timing
============================

Time the block flat at least once, with the final netlist and its parasitics
(``read_spef -path``), at the slow and the fast corner, each in a session of
its own. Check setup and hold on ``clk_sync``, the line ports and the
register port against your own drivers and loads, and that the skew between
your clk_root tree and the block's ``clk_root`` pin matches the insertion
that the standalone constraints give. Hold inside a block can read a few ps
worse in flat timing than alone, and the block keeps about 10 ps of hold
margin for it.

Line clamp bound
================

Each of the 41 line outputs (``line_est[39:0]`` and ``line_est_valid``)
leaves the block through a 2-input AND gate, the line clamp, whose other input
is the enable ``qtr_open``. The enable is the qtr reset synchronizer's output
ANDed with ``rst_n`` itself, so a falling ``rst_n`` closes the clamp through
plain gates, with no clock edge and no clear arc of a register. The pins must
then read 0 within one clk_root period, 888.9 ps (interface specification,
reset table).

``fext_func.sdc`` bounds these paths with one line of its own::

   set_max_delay -ignore_clock_latency 3198.9 -from [get_ports rst_n] -to $line_outputs

The timer takes the 2310 ps ``-max`` output delay of the line outputs off a
path delay that ends at an output port, so the bound from port to pin is
888.9 ps. Because the line names both ends, it outranks the file's general
``rst_n`` bound of 888.9 ps on the 41 clamp paths and on no other path.
Without it, the general bound would count the output delay in and require the
clamp paths at -1421.1 ps. The line excepts exactly 41 endpoints, the line
outputs, since these are the only endpoints that both ``rst_n`` and the bound
reach. Release 1.1 bounded the clamp through the synchronizer's clear arc,
which needed the timer's preset and clear arcs on for the whole design and a
cut from ``rst_n`` to every register data pin, and sign-off's count of
excepted endpoints rose from 320 to 49,036. Neither setting is in the
constraints now.

``fext_shift.sdc`` and ``fext_capture.sdc`` do not read ``fext_func.sdc`` and
have no such line. Their own ``rst_n`` bound of 10 ns, less 5 ns of output
delay, times the same 41 paths, and the tester holds ``rst_n`` high in both
test modes.

Checking the bound
------------------

``scripts/exception_compare.tcl`` shows that the line changes nothing but the
clamp paths. It loads one layout at one corner with the libraries and settings
of the block's other timing checks (``scripts/timing_session.tcl``), reads one
mode's constraints without the line, and takes the worst setup and hold path of
every endpoint in every path group. It then applies the line and takes them
again. Run one OpenROAD session for each mode and corner::

   CHECK_MODE=func CHECK_CORNER=slow CHECK_DEF=build/fext/final.def \
     CHECK_SPEF=build/fext/final.spef CHECK_WORK=build/fext/checks \
     openroad -no_init -no_splash -exit -threads 2 scripts/exception_compare.tcl

``CHECK_MODE`` is ``func``, ``shift`` or ``capture``, and ``CHECK_CORNER`` is
``slow`` (SS) or ``fast`` (FF). ``CHECK_EXTRA_SDC`` names a file that is
applied on top of the line. ``scripts/exception_compare.sh LAYOUT_FOLDER
RESULT_FOLDER`` runs the six sessions, four at a time, and every case file
``tests/cases/exception_*.sdc`` in functional mode at SS, each of which must
fail.

The path groups are the timer's own: one for each capturing clock, and
``path delay`` for the paths bounded by ``set_max_delay
-ignore_clock_latency`` (the resets, the register port crossings and the scan
ports). The clamp paths, from ``rst_n`` to a line output, are set apart from
their group. A session passes when:

* every exception that it applies runs from ``rst_n`` to exactly the 41 line
  outputs,
* every path group keeps its number of timed setup and hold endpoints and its
  worst setup and hold slack, to 0.1 ps,
* no endpoint outside the clamp paths changes its startpoint, slack or
  required time,
* the endpoints that do change are the 41 line outputs in functional mode and
  none in the test modes, and
* once the line is applied, every clamp path is required at 888.9 ps.

The excepted endpoint count is the number of endpoints whose worst path from
``rst_n`` changed when the line was applied. Every endpoint is compared, not
only the worst of each group, because an exception that loosens a path which
is not the worst of its group leaves the group's figures as they were.

The results below come from the own checks of run R24 on release 1.4's
layout. The clamp worst slack is the worst of all paths from
``rst_n`` to a line output, rising or falling. In the test modes it is
measured against those modes' own reset bound (5000 ps required).

.. list-table:: Clamp exception comparison, layout of run R24
   :header-rows: 1

   * - Mode
     - Corner
     - Groups compared
     - Identical
     - Excepted endpoints
     - Clamp worst slack (ps)
   * - func
     - SS
     - 5
     - yes
     - 41
     - 699.6
   * - func
     - FF
     - 5
     - yes
     - 41
     - 786.6
   * - shift
     - SS
     - 2
     - yes
     - 0
     - 4810.7
   * - shift
     - FF
     - 2
     - yes
     - 0
     - 4897.7
   * - capture
     - SS
     - 2
     - yes
     - 0
     - 4810.7
   * - capture
     - FF
     - 2
     - yes
     - 0
     - 4897.7

In functional mode the five groups are ``clk_root``, ``clk_half``,
``clk_qtr``, ``clk_reg`` and ``path delay``, and in the test modes
``scan_clk`` and ``path delay``. The worst clamp path at SS runs from
``rst_n`` through its input buffer, the gate that makes ``qtr_open``, the
victim's gate that adds MUTE and the clamp gate of ``line_est[27]`` to its
output buffer, in 189.3 ps. A falling ``rst_n``, the edge that closes the
clamp, has 701.5 ps of slack at SS and 787.1 ps at FF.

Two case files show that the check rejects a broader line, each applied on top
of the functional constraints at SS.

.. list-table:: Rejected exceptions
   :header-rows: 1

   * - Case file
     - Change
     - Failed checks
   * - ``exception_broad.sdc``
     - The line without ``-to``
     - Its reach (every endpoint), and the ``path delay`` group, where the
       10 reset synchronizer pins take the 3198.9 ps bound while the group's
       count and worst slack stay the same
   * - ``exception_all_outputs.sdc``
     - ``-to [all_outputs]``
     - Its reach (74 pins, 33 of them outside the clamp). The timing does not
       change, since ``rst_n`` reaches no other output, so only the reach
       check finds it
