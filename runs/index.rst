Runs
====

Each row is a run that decided something. Slack is setup at the slow corner
(SS) in functional mode with 5% derates and 30 ps of uncertainty, with ideal
clocks before the clock tree. Hold, overflow and DRC are blank where the run
did not reach the stage that measures them. Records of the runs are in the
files named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - 1
     - 105499b
     - lane
     - synthesis, interval 8
     - 
     - 
     - 
     - 
     - 
     - 32,587
     - 
     - :doc:`point_interval`
   * - 2
     - 54fded9
     - lane
     - placement, interval 8
     - +30.4
     - 0
     - 
     - 
     - 
     - 39,801
     - 5,562
     - :doc:`lane_placement`
   * - 3
     - 43599d4
     - top
     - placement
     - -315.7
     - -19,049
     - 
     - 801
     - 
     - 15,618
     - 2,453
     - :doc:`top_placement`
   * - 4
     - e7f20a9
     - lane
     - synthesis, intervals 7 to 12
     - 
     - 
     - 
     - 
     - 
     - 28,621 at 11
     - 
     - :doc:`point_interval`
   * - 5
     - cf9203c
     - top
     - placement, interval 11
     - +38.5
     - 0
     - 
     - 0
     - 
     - 20,420
     - 3,326
     - :doc:`top_placement`
   * - 6
     - 5180b33
     - lane
     - synthesis, intervals 8 to 12
     - 
     - 
     - 
     - 
     - 
     - 25,973 at 10
     - 
     - :doc:`point_interval`
   * - 7
     - d782817
     - lane
     - placement, interval 10
     - +27.8
     - 0
     - 
     - 
     - 
     - 31,391
     - 4,620
     - this page
   * - 8
     - d782817
     - top
     - placement, interval 10
     - +54.9
     - 0
     - 
     - 
     - 
     - 20,082
     - 3,292
     - :doc:`/floorplan`
   * - 9
     - dc8551e
     - lane
     - routed (trial, not in CI)
     - +33.4
     - 0
     - +8.2
     - 0
     - 1
     - 35,532
     - 
     - :doc:`lane_route`
   * - 10
     - 578d355
     - lane
     - routed, full sign-off
     - +14.3
     - 0
     - +16.6
     - 0
     - 0
     - 36,266
     - 4,966
     - :doc:`lane_signoff`
   * - 11
     - cb6bff6
     - lane
     - routed, full sign-off
     - +4.8
     - 0
     - +19.8
     - 0
     - 0
     - 35,744
     - 4,915
     - :doc:`lane_signoff`
   * - 12
     - a8c04a5
     - lane
     - routed, full sign-off
     - +16.4
     - 0
     - +25.5
     - 0
     - 0
     - 36,787
     - 4,995
     - :doc:`lane_signoff`
   * - 13
     - 55ab345
     - top
     - routed, sign-off stopped in DRC
     - +20.8
     - 0
     - +23.4
     - 0
     - 
     - 29,419
     - 4,145
     - :doc:`top_signoff`
   * - 14
     - a8c04a5
     - top
     - routed, full sign-off
     - +13.0
     - 0
     - +23.0
     - 0
     - 356
     - 29,532
     - 3,874
     - :doc:`top_signoff`
   * - 15
     - 97545cc
     - top
     - routed, full sign-off
     - +17.3
     - 0
     - +17.3
     - 0
     - 0
     - 24,822
     - 3,448
     - :doc:`top_signoff`
   * - 16
     - f50c551
     - lane
     - routed, sign-off of record
     - +24.8
     - 0
     - +16.9
     - 0
     - 0
     - 33,261
     - 4,717
     - :doc:`record`
   * - 17
     - f50c551
     - top
     - routed, sign-off of record
     - +20.3
     - 0
     - +14.9
     - 0
     - 0
     - 24,364
     - 3,374
     - :doc:`record`
   * - 18
     - 551af65
     - lane B
     - ECO, sign-off under B's limits
     - +24.8
     - 0
     - +11.9
     - 0
     - 0
     - 33,261
     - 4,718
     - :doc:`revision_b`
   * - 19
     - 551af65
     - top B
     - ECO, sign-off under B's limits
     - +20.3
     - 0
     - +9.9
     - 0
     - 0
     - 24,364
     - 3,374
     - :doc:`revision_b`
   * - 20
     - 3a5eb6a
     - lane
     - release 1.0, revision A
     - +24.8
     - 0
     - +16.9
     - 0
     - 0
     - 33,261
     - 4,717
     - :doc:`release`
   * - 21
     - 3a5eb6a
     - top
     - release 1.0, revision A
     - +20.3
     - 0
     - +14.9
     - 0
     - 0
     - 24,364
     - 3,374
     - :doc:`release`
   * - 22
     - 3a5eb6a
     - lane B
     - release 1.0, revision B
     - +24.8
     - 0
     - +11.9
     - 0
     - 0
     - 33,261
     - 4,718
     - :doc:`release`
   * - 23
     - 3a5eb6a
     - top B
     - release 1.0, revision B
     - +20.3
     - 0
     - +9.9
     - 0
     - 0
     - 24,364
     - 3,374
     - :doc:`release`
   * - 24
     - before 8899699
     - lane 1.1 GHz
     - routed (flow's figures), repaired to 120 ps at placement
     - +21.4
     - 0
     - +12.3
     - 
     - 0
     - 38,136
     - 5,127
     - :doc:`grade_1100`
   * - 25
     - 8899699
     - lane 1.1 GHz
     - sign-off
     - +25.6
     - 0
     - +12.3
     - 0
     - 0
     - 35,817
     - 5,021
     - :doc:`grade_1100`
   * - 26
     - before 8899699
     - top 1.1 GHz
     - routed (flow's figures), leaf delays behind the clock gates
     - -7.8
     - -70.6
     - +11.1
     - 
     - 0
     - 26,249
     - 3,863
     - :doc:`grade_1100`
   * - 27
     - 8899699
     - top 1.1 GHz
     - routed (flow's figures), gated branches balanced
     - +11.0
     - 0
     - +11.6
     - 
     - 0
     - 26,791
     - 3,874
     - :doc:`grade_1100`
   * - 28
     - 7f21a32
     - lane 1.1 GHz
     - sign-off, minimum port delays
     - +20.0
     - 0
     - +10.6
     - 0
     - 0
     - 36,531
     - 5,003
     - :doc:`grade_1100`
   * - 29
     - 7f21a32
     - top 1.1 GHz
     - routed (flow's figures), sign-off stopped in DRC
     - +18.2
     - 0
     - +11.0
     - 
     - 
     - 26,230
     - 3,891
     - :doc:`grade_1100`
   * - 30
     - 0e11b33
     - top 1.1 GHz
     - first make signoff-1100, stopped in DRC
     - -5.7
     - -5.7
     - 
     - 0
     - 
     - 
     - 
     - :doc:`grade_1100`
   * - 31
     - d8d9123
     - lane 1.1 GHz
     - first release run of 1.1
     - +20.0
     - 0
     - +11.9
     - 0
     - 0
     - 36,531
     - 5,003
     - :doc:`release_1100`
   * - 32
     - d8d9123
     - top 1.1 GHz
     - first release run of 1.1, metrics-top failed
     - +10.6
     - 0
     - +11.8
     - 0
     - 0
     - 25,251
     - 3,538
     - :doc:`release_1100`
   * - 33
     - 03a8207
     - lane 1.1 GHz
     - release 1.1
     - +20.0
     - 0
     - +11.9
     - 0
     - 0
     - 36,531
     - 5,003
     - :doc:`release_1100`
   * - 34
     - 03a8207
     - top 1.1 GHz
     - release 1.1
     - +25.6
     - 0
     - +11.8
     - 0
     - 0
     - 25,764
     - 3,628
     - :doc:`release_1100`
   * - 35
     - 43b3de3
     - lane
     - release 1.2, revision A
     - +24.8
     - 0
     - +16.9
     - 0
     - 0
     - 33,261
     - 4,718
     - :doc:`release_1200`
   * - 36
     - 43b3de3
     - top
     - release 1.2, revision A
     - +26.2
     - 0
     - +19.4
     - 0
     - 0
     - 24,714
     - 3,402
     - :doc:`release_1200`
   * - 37
     - 43b3de3
     - lane
     - release 1.2, revision B
     - +24.8
     - 0
     - +11.9
     - 0
     - 0
     - 33,261
     - 4,718
     - :doc:`release_1200`
   * - 38
     - 43b3de3
     - top
     - release 1.2, revision B
     - +26.2
     - 0
     - +14.4
     - 0
     - 0
     - 24,722
     - 3,402
     - :doc:`release_1200`
   * - 39
     - 0f5ea10
     - lane
     - release 1.2, revision A, one run
     - +24.8
     - 0
     - +16.9
     - 0
     - 0
     - 33,261
     - 4,718
     - :doc:`release_1200`
   * - 40
     - 0f5ea10
     - top
     - release 1.2, revision A, one run
     - +26.2
     - 0
     - +19.4
     - 0
     - 0
     - 24,714
     - 3,402
     - :doc:`release_1200`
   * - 41
     - 0f5ea10
     - lane
     - release 1.2, revision B, one run
     - +24.8
     - 0
     - +11.9
     - 0
     - 0
     - 33,261
     - 4,718
     - :doc:`release_1200`
   * - 42
     - 0f5ea10
     - top
     - release 1.2, revision B, one run
     - +26.2
     - 0
     - +14.4
     - 0
     - 0
     - 24,722
     - 3,402
     - :doc:`release_1200`
   * - 43
     - 8801a8b
     - lane
     - release 1.3, revision A, one run
     - +31.2
     - 0
     - +17.0
     - 0
     - 0
     - 33,772
     - 4,769
     - :doc:`release_1300`
   * - 44
     - 8801a8b
     - top
     - release 1.3, revision A, one run
     - +47.5
     - 0
     - +16.7
     - 0
     - 0
     - 24,344
     - 3,452
     - :doc:`release_1300`
   * - 45
     - 8801a8b
     - lane
     - release 1.3, revision B, one run
     - +31.2
     - 0
     - +12.0
     - 0
     - 0
     - 33,772
     - 4,769
     - :doc:`release_1300`
   * - 46
     - 8801a8b
     - top
     - release 1.3, revision B, one run
     - +47.4
     - 0
     - +11.7
     - 0
     - 0
     - 24,344
     - 3,452
     - :doc:`release_1300`
   * - 47
     - 7f5e445
     - lane
     - release 1.4, revision A
     - +31.1
     - 0
     - +16.9
     - 0
     - 0
     - 34,212
     - 4,840
     - :doc:`release_1400`
   * - 48
     - 7f5e445
     - top
     - release 1.4, revision A
     - +18.4
     - 0
     - +18.5
     - 0
     - 0
     - 26,391
     - 3,581
     - :doc:`release_1400`
   * - 49
     - 0dc9755
     - lane
     - release 1.4, revision B
     - +31.1
     - 0
     - +11.9
     - 0
     - 0
     - 34,212
     - 4,840
     - :doc:`release_1400`
   * - 50
     - 0dc9755
     - top
     - release 1.4, revision B
     - +18.4
     - 0
     - +13.5
     - 0
     - 0
     - 26,391
     - 3,581
     - :doc:`release_1400`
   * - 51
     - 7f5e445
     - lane
     - release 1.4, 1.1 GHz grade
     - +24.2
     - 0
     - +4.7
     - 0
     - 0
     - 35,927
     - 5,032
     - :doc:`release_1400`
   * - 52
     - 7f5e445
     - top
     - release 1.4, 1.1 GHz grade
     - +4.3
     - 0
     - +11.3
     - 0
     - 0
     - 26,621
     - 3,695
     - :doc:`release_1400`

Cells are placed standard cells without taps (synthesized cells for the
synthesis runs, routed cells from run 9 on). Area is the standard-cell area
with taps up to run 8, and without taps from run 10 on (sign-off's figure,
and for runs 14 and 15 the routed DEF's). From run 9 on, slack and hold are sign-off's own figures (setup at SS,
hold at FF, extracted parasitics; runs 18, 19, 22 and 23 under revision B's 10 ps of
hold uncertainty, and the 1.1 GHz grade's runs from 24 on under its own 10 ps, where
sign-off's figures are given), and the DRC column is sign-off's DRC
count (the router's violation count for run 9). The top's slack leaves out
the paths inside the lanes, which :doc:`flat_timing` covers.

Project checks of the routed runs
---------------------------------

The project's own checks (``make metrics-lane metrics-top``) on the routed
layouts, with the parasitics that sign-off extracted. The layouts of runs 10
and 13 were rebuilt before these checks were run on them, so they have no
row, and run 9's figures come from its trial layout. Revision B counts take
hold endpoints under 10 ps (5 ps from run 16 on, because A's constraints
already hold 5 ps of uncertainty) plus the flat-to-block gap, data nets over
120 ps and clock nets over 100 ps, at SS and FF, in the layout tool's reading
of transitions. Runs 22 and 23 are revision B's layouts under B's own
constraints, so their hold count asks for the flat-to-block gap alone.

.. list-table::
   :header-rows: 1

   * - Run
     - SLVT share
     - Hold buffer area
     - Utilization, placed and routed
     - Channels
     - Revision B hold (SS, FF)
     - Revision B data nets (SS, FF)
     - Revision B clock nets (SS, FF)
     - South port nets, worst
   * - 9
     - 9.09%
     - 6.40%
     - 53.3%, 57.2%
     - 
     - 0, 0 (no gap added)
     - 3, 0
     - 0, 0
     - 
   * - 11
     - 8.46%
     - 6.43%
     - 52.4%, 56.5%
     - 
     - 0, 0 (gap 4.1 ps)
     - 0, 0
     - 0, 0
     - 
   * - 12
     - 8.22%
     - 7.93%
     - 52.4%, 57.4%
     - 
     - 0, 0 (gap 8.4 ps)
     - 1, 0
     - 0, 0
     - 
   * - 14
     - 0.05%
     - 14.50% (over 8%)
     - 
     - 9.612 um
     - 0, 0 (gap 8.4 ps)
     - 3, 0
     - 0, 0
     - 109.1 ps
   * - 15
     - 0.03%
     - 6.00%
     - 
     - 9.612 um
     - 0, 10 (gap 8.4 ps)
     - 0, 0
     - 0, 0
     - 87.5 ps
   * - 16
     - 8.87%
     - 2.85%
     - 52.4%, 54.2%
     - 
     - 0, 0 (5 ps, gap 0.0 ps)
     - 0, 0
     - 0, 0
     - 
   * - 17
     - 0.07%
     - 3.90%
     - 
     - 9.612 um
     - 0, 0 (5 ps, gap 0.0 ps)
     - 0, 0
     - 2, 0
     - 109.4 ps
   * - 20
     - 8.87%
     - 2.85%
     - 52.4%, 54.2%
     - 
     - 0, 0 (5 ps, gap 0.0 ps)
     - 0, 0
     - 0, 0
     - 
   * - 21
     - 0.07%
     - 3.90%
     - 
     - 9.612 um
     - 0, 0 (5 ps, gap 0.0 ps)
     - 0, 0
     - 2, 0
     - 109.4 ps
   * - 22
     - 8.87%
     - 2.85%
     - 52.4%, 54.2%
     - 
     - 0, 0 (0 ps, gap 0.0 ps)
     - 0, 0
     - 0, 0
     - 
   * - 23
     - 0.07%
     - 3.90%
     - 
     - 9.612 um
     - 0, 0 (0 ps, gap 0.0 ps)
     - 0, 0
     - 2, 0
     - 109.4 ps
   * - 31
     - 12.18%
     - 2.95%
     - 54.3%, 57.5%
     - 
     - 0, 0 (0 ps, gap 0.0 ps)
     - 0, 0
     - 0, 0
     - 
   * - 32
     - 6.50%
     - 3.07%
     - 
     - 9.612 um
     - 0, 0 (0 ps, gap 0.0 ps)
     - 0, 0
     - 1, 0 (107.9 ps at SS, a miss)
     - 66.8 ps
   * - 33
     - 12.18%
     - 2.95%
     - 54.3%, 57.5%
     - 
     - 0, 0 (0 ps, gap 0.0 ps)
     - 0, 0
     - 0, 0
     - 
   * - 34
     - 11.69%
     - 2.87%
     - 
     - 9.612 um
     - 0, 0 (0 ps, gap 0.0 ps)
     - 0, 0
     - 0, 0
     - 69.4 ps

Runs 7 and 8
------------

These are the figures of the README. The lane was synthesized at
POINT_INTERVAL 10 (25,973 cells, 4,993 flops, 13.3% SLVT) and placed in a
core of 136.404 x 136.620 um at 53.3% utilization, with eight scan chains of
624 or 625 flops. Its placed netlist is equivalent to the RTL with
``scan_en`` held at 0. The top was placed in a die of 605.124 x 317.790 um
with the lane's views from run 7. The SLVT share of the placed netlists is
8.6% in the lane and 0.3% at the top.

Neither level has a clock tree or routing in these runs, so hold, clock
transition, revision B violations, IR drop, DRC and LVS are not measured.
The lane's SRAMs have a typical view only, so every figure that rests on
their timing is an estimate.

Lines from the lane's placement log::

    outline: core 136.404 x 136.620 um, die 138.564 x 138.780 um, for 4580.0 um2 of cells at 53%
    3_place: 31391 cells and 1484 taps, cell area 4620.3 um2, row area 8673.0 um2, utilization 53.3%
    timing at 3_place: WNS 27.8 ps, TNS 0.0 ps, 0 slew, 0 capacitance and 0 fanout violations

and from the top's::

    outline: die 605.124 x 317.790 um, lanes 138.564 x 138.780 um
    spacing: channels 10.044 um, port column 30.780 um, spine 40.230 um
    timing at 3_place: WNS 54.9 ps, TNS 0.0 ps, 0 slew, 0 capacitance and 0 fanout violations
