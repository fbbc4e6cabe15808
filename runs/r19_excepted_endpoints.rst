R19: excepted endpoints of release 1.2's layout
===============================================

Release 1.2's constraints hold 21 exceptions, and sign-off counts 607
excepted endpoints for them on the release layout (runs R17 and R18). The
record of R17 traced 287 of these only by their count, as seven times 41
(design review finding RV-6). This run lists every excepted endpoint of that
layout by exception, mode and corner, each with the reason that the
constraints give for its exception. The listing's total is 607, and the 287
are the 41 line outputs (``line_est[0]`` to ``line_est[39]`` and
``line_est_valid``), counted once under each of seven exception lines in the
three modes, all at the SS corner.

What was run
------------

The layout is release 1.2's routed build of run R17 (``final.odb`` and
``final.spef``). Its DEF equals byte for byte the one in sign-off's output
folder of the release 1.2 runs. The constraints are those of commit
``a55a802``, which equal those of ``e68ae15``, the commit that the layout was
built from.

.. code-block:: text

   make excepted-endpoints BUILD=<release 1.2 build> CHECK_DIR=<scratch>/checks \
     -o <release 1.2 build>/final.odb
   make excepted-endpoints-cases BUILD=<release 1.2 build> CHECK_DIR=<scratch>/checks \
     -o <release 1.2 build>/final.odb

The release build folder is read-only, so ``CHECK_DIR`` sends the results to
a scratch folder, and ``-o`` keeps make from judging the flow stages of that
folder against the current flow scripts. The target ran nine timer sessions,
one for each mode at the SS, TT and FF corners, two at a time on two threads
each. Each session took about 12 seconds and the whole target 52 seconds. No
session started with less than 15 GB of memory available.

How the endpoints are counted
-----------------------------

``scripts/excepted_endpoints.tcl`` counts the endpoints as sign-off's timing
audit does (``signoff help timing``, "What the exceptions cover is recorded
too"). Sign-off audits each mode once, at SS, and adds the three modes. For
each path exception it counts the endpoints of every late and early path that
the exception's ``-from``, ``-through`` and ``-to`` objects select, each
endpoint once per exception. The delay bounds are applied before the search
and the false paths after it, so that a cut path is still found. The case
settings count among the 21 exceptions but reach no endpoint. The session
times each mode as sign-off does, with propagated clocks, on-chip variation
and the recovery and clock gating checks on.

The script parses each constraint file into commands and takes an
exception's reason from the comment right above it, or from the exception
above it in the same paragraph (a hold cut shares the comment of its bound).
It sources the file with every exception call recorded, and it stops if a
call comes from a line that it did not parse, if a line is not called
exactly once, or if an exception has no reason.

Result
------

.. code-block:: text

   PASS excepted_func_slow: func slow, 13 exceptions, 395 excepted endpoints
   PASS excepted_shift_slow: shift slow, 4 exceptions, 106 excepted endpoints
   PASS excepted_capture_slow: capture slow, 4 exceptions, 106 excepted endpoints
   PASS 607 excepted endpoints at slow, as sign-off counts them: 607
   PASS 21 exceptions, as sign-off counts them: 21
   11 passed, 0 failed

Every exception line has the same count as in sign-off's audit of the
release 1.2 layout (its table for each mode at SS). The full listing has 1,821
rows, 607 at each corner. The TT and FF sessions list exactly the
endpoints of the SS session in each mode, so the corner changes no count.

.. list-table:: Excepted endpoints by exception, mode and corner, release 1.2
   :header-rows: 1
   :widths: 9 6 20 8 8 8 41

   * - Mode
     - Line
     - Exception
     - SS
     - TT
     - FF
     - Endpoints at SS
   * - func
     - 6, 7
     - ``set_case_analysis``
     - 0
     - 0
     - 0
     - none (case setting)
   * - func
     - 69
     - ``set_max_delay`` 888.9 from ``rst_n``
     - 51
     - 51
     - 51
     - 41 line outputs, 10 reset synchronizer clears
   * - func
     - 70
     - ``set_false_path -hold`` from ``rst_n``
     - 51
     - 51
     - 51
     - as line 69
   * - func
     - 77
     - ``set_max_delay`` 3198.9 from ``rst_n`` to the line outputs
     - 41
     - 41
     - 41
     - 41 line outputs
   * - func
     - 91
     - ``set_max_delay`` 20000 from ``rst_reg_n``
     - 2
     - 2
     - 2
     - ``reg_sync`` clears
   * - func
     - 92
     - ``set_false_path -hold`` from ``rst_reg_n``
     - 2
     - 2
     - 2
     - as line 91
   * - func
     - 97
     - ``set_max_delay`` 888.9 from clk_reg to clk_root
     - 89
     - 89
     - 89
     - 89 data pins of ``u_regs``
   * - func
     - 98
     - ``set_false_path -hold`` from clk_reg to clk_root
     - 89
     - 89
     - 89
     - as line 97
   * - func
     - 101
     - ``set_max_delay`` 20000 from clk_root to clk_reg
     - 19
     - 19
     - 19
     - 16 ``reg_rdata`` flops, 2 synchronizers, 1 scan input
   * - func
     - 102
     - ``set_false_path -hold`` from clk_root to clk_reg
     - 19
     - 19
     - 19
     - as line 101
   * - func
     - 108
     - ``set_max_delay`` 5000 from ``scan_in[*]``
     - 16
     - 16
     - 16
     - scan input of each chain's first flop
   * - func
     - 112
     - ``set_max_delay`` 5000 to ``scan_out[*]``
     - 16
     - 16
     - 16
     - 16 ``scan_out`` ports
   * - shift
     - 5, 6
     - ``set_case_analysis``
     - 0
     - 0
     - 0
     - none (case setting)
   * - shift
     - 44
     - ``set_max_delay`` 10000 from both resets
     - 53
     - 53
     - 53
     - 41 line outputs, 12 reset synchronizer clears
   * - shift
     - 45
     - ``set_false_path -hold`` from both resets
     - 53
     - 53
     - 53
     - as line 44
   * - capture
     - 6, 7
     - ``set_case_analysis``
     - 0
     - 0
     - 0
     - none (case setting)
   * - capture
     - 48
     - ``set_max_delay`` 10000 from both resets
     - 53
     - 53
     - 53
     - 41 line outputs, 12 reset synchronizer clears
   * - capture
     - 49
     - ``set_false_path -hold`` from both resets
     - 53
     - 53
     - 53
     - as line 48
   * - total
     -
     -
     - 607
     - 607
     - 607
     -

Sign-off counts the SS column alone. Every path exception reaches at least
one endpoint in its mode, and the case settings reach none. The reset synchronizer clears are the ``RESETN`` pins of
the two flops of ``root_sync``, ``src_sync``, ``half_sync``, ``qtr_sync`` and
``seen_sync`` (from ``rst_n``), and of ``reg_sync`` (from ``rst_reg_n``).
Counted once each, the listing holds 193 endpoint pins in func and 53 in each
test mode.

Reasons
-------

Each reason is the comment of the exception's line in the constraint file,
as the listing carries it.

.. list-table:: Reasons of the exceptions
   :header-rows: 1
   :widths: 18 82

   * - Lines
     - Reason
   * - func 6, 7
     - Hold the test controls low: in functional mode the clock muxes select
       clk_root and clk_reg, the clock gates follow their enables, and every
       scan flop takes its D input.
   * - func 69, 70
     - Bound rst_n to one clk_root period and drop its hold check, because the
       port is asynchronous and reaches only the reset synchronizers and the
       line clamp.
   * - func 77
     - Bound rst_n to the 41 line outputs by one clk_root period, port to pin,
       because the line clamp must close within it. The timer takes the -max
       output delay of an output port off a path delay that ends there, so the
       figure is 888.9 ps plus the 2310 ps of the line outputs. rst_n reaches
       the clamp through plain gates, so no clear arc is needed, and this line
       changes no other path.
   * - func 91, 92
     - Bound rst_reg_n to one clk_reg period and drop its hold check, because
       the port is asynchronous and reaches only the clk_reg reset
       synchronizer.
   * - func 97, 98
     - Bound the register port crossings to one period of the capturing clock
       and drop their hold checks. clk_reg is asynchronous to clk_root, and each
       path either enters a synchronizer or carries data that the handshake
       holds still.
   * - func 101, 102
     - Bound the way back to clk_reg like the way in, for the same reason.
   * - func 108, 112
     - Bound the scan ports by their shift budget and give them no clock. They
       carry data only in shift, and a chain can start or end on any clock
       tree, clk_reg included, so a functional clock on them would make a
       false crossing.
   * - shift 5, 6
     - Hold the test controls high: every clock mux selects scan_clk, every
       clock gate is held open, and every scan flop takes its scan input.
   * - shift 44, 45
     - Bound both resets to one scan_clk period and drop their hold checks. In
       shift they bypass the synchronizers and reach the synchronous resets
       directly, and the tester holds them still while it shifts.
   * - capture 6, 7
     - Hold scan_mode high and scan_en low: every clock mux selects scan_clk,
       the three tree gates are held open by their test enable, the bank and
       engine gates follow their enables, and every scan flop takes its D
       input.
   * - capture 48, 49
     - Bound both resets to one scan_clk period and drop their hold checks. As
       in functional mode the ports are asynchronous and reach only the
       asynchronous clears of the reset synchronizers, which run on scan_clk
       here.

The 287 endpoints
-----------------

The listing holds 287 rows at SS whose endpoint is a line output, and 320
others. The 287 are the same 41 ports under seven exception lines:

.. list-table:: Line outputs in the listing at SS
   :header-rows: 1
   :widths: 12 10 28 14 14 22

   * - Mode
     - Line
     - Exception
     - Endpoints
     - Start
     - Paths
   * - func
     - 69
     - reset bound
     - 41
     - ``rst_n``
     - late, output check
   * - func
     - 70
     - reset hold cut
     - 41
     - ``rst_n``
     - late, output check
   * - func
     - 77
     - clamp bound
     - 41
     - ``rst_n``
     - late, output check
   * - shift
     - 44
     - reset bound
     - 41
     - ``rst_n``
     - late, output check
   * - shift
     - 45
     - reset hold cut
     - 41
     - ``rst_n``
     - late, output check
   * - capture
     - 48
     - reset bound
     - 41
     - ``rst_n``
     - late, output check
   * - capture
     - 49
     - reset hold cut
     - 41
     - ``rst_n``
     - late, output check

The seven are exception lines, not mode and corner combinations. Sign-off
counts each mode at SS only, and the TT and FF listings add nothing to its
figure. Only line 77 is the clamp's own bound. The other six are the reset
bounds and hold cuts of the three modes, which match the line outputs because
``rst_n`` reaches them through the clamp in every mode. In func the timer
applies line 77's bound at the line outputs, since it is the more specific of
the two (the clamp bound comparison, ``make exception-compare``, finds the 41
paths required at 888.9 ps), but sign-off counts both lines. Note that
``rst_n`` has no input delay, so the line outputs have no early path from it,
and the three hold cuts remove no check there. They are counted because their
``-from rst_n`` also selects the late paths.

The other 320 endpoints are the reset synchronizer clears (10 under each of
lines 69 and 70, 2 under each of lines 91 and 92, and 12 under each of lines
44, 45, 48 and 49), the register port crossings (89 under each of lines 97 and
98, 19 under each of lines 101 and 102) and the scan ports (16 under each of
lines 108 and 112). Their sum equals release 1.0.1's figure of 320.

.. list-table:: Exception figures of sign-off, release 1.0.1 and release 1.2
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0.1
     - Release 1.2
     - Difference
   * - Exceptions
     - 20
     - 21
     - 1 (line 77)
   * - Excepted endpoints
     - 320
     - 607
     - 287 (7 x 41)
   * - ``max_delays_ns``
     - 35.8889
     - 39.0878
     - 3.1989 (line 77's bound)

In release 1.0.1 the line clamp was not yet in the release RTL. It came with
ECO 1 and was folded into the sources for release 1.2, where it closes on
``rst_n`` itself (see "R15: power breakdown of release 1.1", its opening
section). The comment of the functional reset bound was updated to name the
clamp, but those of the test modes were not. Line 44 said that in shift the
resets reach the synchronous resets directly, and line 48 that in capture
they reach only the clears of the reset synchronizers. The listing shows
that in both modes they reach the 41 line outputs and the 12 synchronizer
clears, and no other pin. Release 1.3's constraints name the clamp in both
comments, which changes no constraint.

Failing cases
-------------

``make excepted-endpoints-cases`` gives the target four bad inputs, and each
must end with exit 1 and a verdict. All four were rejected:

.. code-block:: text

   hidden_bound: rejected as it must be
       FAIL unparsed exception line 77: foreach port $line_outputs { set_max_delay ... -to $port }
   no_layout: rejected as it must be
       FAIL no file .../excepted_cases/no_layout/final.odb
   cut_parasitics: rejected as it must be
       FAIL excepted_func_slow stopped or failed (exit 1), log in .../cut_parasitics/excepted_func_slow.log
       [ERROR STA-1670] .../cut_parasitics/final.spef line 880773, syntax error at the end of the file.
   total_off: rejected as it must be
       FAIL 607 excepted endpoints at slow, but sign-off counts 608

The first case sets the clamp's bound port by port in a loop
(``tests/cases/excepted_hidden_bound.sed``). The third cuts the parasitics
off after 20 MB, so that the session stops while it reads them. The last
compares the true listing with a figure one above sign-off's.

Not checked
-----------

Release 1.0.1's layout is no longer kept, so its 320 endpoints were not
compared pin for pin with the 320 above. Only the figures in the table agree.
Sign-off's audit records a count for each exception, not the pins, so the
listing agrees with sign-off by count, line by line. Sign-off reads its own
parasitics and a copy of the kit's flop Liberty without the clock gates'
``when`` conditions, and the own sessions read the layout's SPEF and the kit's
Liberty. The counts agree all the same. The sessions count endpoints and do
not judge slack.

Running it again
----------------

The target reads ``final.odb`` and ``final.spef`` of ``BUILD`` and takes the
expected figures from the design's rows of ``runs/signoff.csv``, so for
release 1.3 you run ``make excepted-endpoints`` with only ``BUILD`` set, or
none for ``build/fext``. The results are in ``$(BUILD)/checks``:
``excepted_endpoints.tsv`` (one row for each exception, mode, corner and
endpoint, with the exception's text and reason), ``excepted_counts.tsv`` and
``excepted_summary.txt`` (the table above) and ``excepted_groups.tsv`` (the
endpoints by bus or instance group). If sign-off's figures for the new layout
are not yet recorded, you give them as ``EXCEPTED_TOTAL`` and
``EXCEPTED_COUNT``. The script waits for 15 GB of free memory before each
session (``EXCEPTED_MIN_FREE_GB``).

The listing of this run is committed as ``runs/r19_excepted_endpoints.tsv``,
the ``excepted_endpoints.tsv`` that ``make excepted-endpoints`` wrote for
the release 1.2 layout (1,821 rows, generated, not edited).
