Runs
====

Each row is one run of the flow on the full design. A run is named by the
commit it was made from; rows marked "working tree" ran on uncommitted RTL
between the commits named. Timing is at the slow corner (SS, 0.63 V, 100 C)
with ideal clocks and placement parasitics, in ps. Area is the standard-cell
area reported by the stage, in um2. The records below the table cover the runs
that decided something.

.. list-table::
   :header-rows: 1
   :widths: 6 18 14 8 9 7 8 6 10 14

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Cells
   * - R1
     - working tree after ``1651d81``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 24,676
     - 170,943 (units incomplete)
   * - R2
     - working tree after ``6c25371``
     - detailed placement
     - -157.0
     - -12,526
     - not run
     - not run
     - not run
     - 26,078
     - 158,968 synthesized
   * - R3
     - ``3acf553``
     - detailed placement
     - -60.3
     - -7,638
     - not run
     - not run
     - not run
     - 26,046
     - 158,710 synthesized
   * - R4
     - ``46fc9f2``
     - detailed placement
     - +29.7
     - 0
     - 7 endpoints repaired
     - not run
     - not run
     - 26,035
     - 171,431 placed
   * - R5
     - ``af21d23`` (RTL of ``681332f``)
     - GDS, whole sign-off
     - +16.2
     - 0
     - +10.9
     - 10
     - 0
     - 26,791
     - 173,693 routed
   * - R6
     - ``6f934fa`` (RTL of ``592eca3``)
     - GDS
     - +27.2
     - 0
     - +11.5
     - 1
     - 0
     - 26,573
     - 170,732 routed
   * - R7
     - ``96a1f64``
     - GDS
     - +21.9
     - 0
     - +11.6
     - 0
     - 0
     - 26,350
     - 168,149 routed
   * - R8
     - ``6e3ded4``
     - GDS, whole sign-off
     - +22.7
     - 0
     - +11.8
     - 0
     - 0
     - 26,581
     - 170,819 routed
   * - R9
     - ``22a9167``
     - GDS, release sign-off
     - +26.3
     - 0
     - +12.0
     - 0
     - 0
     - 26,568
     - 170,419 routed
   * - R10
     - ``ac7add8``
     - GDS, release sign-off, from an empty build folder twice
     - +26.3
     - 0
     - +11.8
     - 1 track at global route
     - 0
     - 26,566
     - 170,385 routed
   * - R11
     - ECO 1 on R10's layout
     - ECO, partial sign-off
     - +26.3
     - 0
     - +11.8
     - n/a (incremental)
     - 0
     - R10 and 46 cells
     - 170,431 routed
   * - R12
     - ``a061f59``
     - ECO 1 as R11, whole sign-off with capture, recorded
     - +26.3
     - 0
     - +11.8
     - n/a (incremental)
     - 0
     - R10 and 46 cells
     - 170,431 routed
   * - R13
     - ``938ee04`` and ``797c7c1``
     - clean clone: GDS, both sign-offs with capture (release bars on the ECO)
     - +26.3
     - 0
     - +11.8
     - 1 track at global route
     - 0
     - as R10 and R12
     - as R10 and R12
   * - R14
     - ``29eb09b``
     - release 1.1: clean clone, ``make signoff SIGNOFF_ARGS=--release``, both configurations pass
     - +26.3
     - 0
     - +11.8
     - 1 track at global route
     - 0
     - as R10 and R12
     - as R10 and R12
   * - R15
     - R14's sign-off data; the bench at ``87e510d``
     - power breakdown of release 1.1 and load rates on the workload, no layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R16
     - ``8c5ec77``
     - release 1.2 sources: power measures laid out and judged by sign-off's power check, whole sign-off (28 passed, rebuilt and record to renew)
     - +43.7
     - 0
     - +11.6
     - 3 tracks at global route
     - 0
     - 25,321
     - 171,542 placed
   * - R17
     - ``e68ae15``
     - release 1.2: clean clone, layout and views from an empty folder (rebuilt 9 of 9), ``--record`` run (29 passed)
     - +43.7
     - 0
     - +11.6
     - 3 tracks at global route
     - 0
     - 25,321
     - 171,542 placed
   * - R18
     - ``ed67adc``
     - release 1.2: ``make signoff SIGNOFF_ARGS=--release`` on R17's clone
     - +43.7
     - 0
     - +11.6
     - 3 tracks at global route
     - 0
     - 25,321
     - 171,542 placed
   * - R19
     - ``87da007``
     - release 1.2's layout: every excepted endpoint listed (607)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R20
     - ``a5c94f5``
     - release 1.3's base with spares: ``--record`` run (29 passed)
     - +34.5
     - 0
     - +11.4
     - 1 track at global route
     - 0
     - 25,376
     - 172,104 placed
   * - R21
     - ``6c8df75``
     - ECO 2 on release 1.3's base: ``--record`` run (30 passed), 159 nets
       rerouted on M2 to M4
     - +34.5
     - 0
     - +11.4
     - 0 at global route of the 159 nets (15 tracks in the first routes)
     - 0
     - 25,376
     - 172,104 placed
   * - R22
     - ``1edf9b6``
     - release 1.3, first release run of both configurations from a clean
       clone: ``SIGNOFF PASS`` for both (30 and 31 passed), one own check of
       the base failed (RL-1), exit 1
     - +34.5
     - 0
     - +11.4
     - as R20 and R21 (byte for byte the same layouts)
     - 0
     - 25,376
     - 172,104 placed
   * - R23
     - ``f4d6191``
     - release 1.3, the release run of both configurations from a clean
       clone: ``SIGNOFF PASS`` for both (30 and 31 passed), every own check
       passing, exit 0
     - +34.5
     - 0
     - +11.4
     - as R20 and R21 (byte for byte the same layouts)
     - 0
     - 25,376
     - 172,104 placed
   * - R24
     - ``03311d6``
     - release 1.4, MUTE and the register port mend laid out from the
       sources: ``--record`` run (29 passed)
     - +40.8
     - 0
     - +11.7
     - 64 tracks at global route, none short
     - 0
     - 26,001
     - 178,206 placed
   * - R25
     - ``18e6508``
     - release 1.4, the release run from a clean clone: ``SIGNOFF PASS`` (30 passed,
       record 17 of 17), every own check passing, exit 0
     - +40.8
     - 0
     - +11.7
     - as R24 (byte for byte the same layout)
     - 0
     - 26,001
     - 178,206 placed
   * - R26
     - ``d8f6171``
     - sign-off's RTL and bench checks and the gate-level runs with the
       locked bench; no new layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

A record in this folder accompanies each run, under the run's name and
title: R1, flow bring-up; R2, first synthesis of the full design; R3,
placement without setup repair; R4, placement with setup repair; R5, first
routed design and its whole sign-off run; R6, port buffers and faster
clock trees; R7, three like clock gates start the trees; R8, power grid sized
from its current, and a whole sign-off; R9, the closing and release run; R10, the reproducible release 1.0.1; R11, ECO 1 on the release layout; R12, ECO 1 signed off with the capture mode; R13, both configurations from a clean clone; R14, release 1.1 by make signoff from a clean clone; R15, power breakdown of release 1.1; R16, the power measures laid out and signed off; R17 and R18, release 1.2 from a clean clone; R19, every excepted endpoint of release 1.2 listed by exception, mode and corner; R20, release 1.3's base with spare cells signed off and recorded; R21, ECO 2 signed off and recorded, with the worst paths of both configurations; R22, the first release run of release 1.3; R23, the release run of release 1.3, with the worst paths of both configurations; R24, release 1.4 laid out from its sources and recorded; R25, the release run of release 1.4; R26, sign-off's RTL and bench checks with the locked bench, which carries MUTE. From R5 on, timing is after
extraction with propagated clocks, and the cells are counted without fill and
taps.
