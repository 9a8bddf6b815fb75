Release 1.1
===========

Runs 33 (lane) and 34 (top) are release 1.1, the 1.1 GHz grade: one
``make signoff-1100 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` at commit
03a8207, from a clean clone of the repository with an empty ``build/`` and
an empty ``HOME`` (``env -i PATH=... HOME=...``), on the machine's 15 cores,
started at 02:18 UTC. It built release 1.0's revision A and both levels of
the grade from the RTL to GDS, the grade's top through its slew repair,
signed off ``pte_lane_1100`` and then ``pte_top_1100``, and ran the grade's
own checks, with the Makefile's thread counts (layout 6 for the lane and 8
for the top, synthesis 4, sign-off 12), three layout targets and three
steps side by side. Four of sign-off's DRC draws of the top (see DRC draws
below) were started beside it at the lowest priority, four threads each;
two of them were stopped after 26 minutes, so as to leave memory to the
top's sign-off, and started again after the run.

Runs 31 and 32, the first release run at commit d8d9123, missed one own
check, the top's worst clock net; they are kept below under First release
run, with the cure that runs 33 and 34 carry (commit ba06691, clock drivers
sized for 70 ps).

The run
-------

========================= ============ ===============================================
Step                      Duration     Verdict
========================= ============ ===============================================
layout                    1,250 s      release 1.0's revision A and the grade to GDS
signoff-lane-1100         1,210 s      ``SIGNOFF PASS pte_lane_1100: 28 passed``
signoff-top-1100          3,989 s      ``SIGNOFF PASS pte_top_1100: 29 passed``
bumps-top-1100            8 s          ``bumps: signoff/pte_top.bumps.toml matches the grid``
scan-lane-1100            8 s          ``SCAN PASS 8 chains``
scan-top-1100             14 s         ``SCAN PASS 68 chains``
frozen-lane-1100          4 s          ``frozen lane pass``
frozen-top-1100           22 s         ``frozen top pass``
flat-timing-1100          54 s         ``flat SS pass``, ``flat FF pass``
metrics-lane-1100         10 s         ``metrics of pte_lane: 0 checks failed``
metrics-top-1100          16 s         ``metrics of pte_top: 0 checks failed``
========================= ============ ===============================================

The run ended with ``10 passed, 0 failed`` after 108.8 minutes, 66 of them
in the top's sign-off, most of those in its DRC (391 of the die's 1,952
windows). Both levels of the grade passed sign-off, and every own check of
the grade passed. Sign-off's lines for the two levels::

    SIGNOFF PASS pte_lane_1100: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pte_top_1100: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Sign-off's lock check reads not applicable in a clone, as for release 1.0,
because the clone has no copy of the locked limits beside it; the limits
files themselves are committed and were read.

The top's clock transition at its registers at TT is the figure closest to
its limit::

    slew/func/TT  59.989 ps (at most 60), gen_lane[1].lane_pt_data[27]$_DFF_P_/CLK; 0 of 4732 pins over

It passes by 0.011 ps. The worst register clock pin of run 32 read
53.6 ps, with clock drivers sized for 85 ps. The flow sizes clock drivers
on clock nets at SS against 70 ps, not on register pins at TT against
60 ps, so nothing in the flow kept a margin to this limit. An OpenSTA session
of the layout tool on sign-off's netlist and TT extraction
(``runs/probes/clock_pin_slew.tcl``, run in the release clone after the
run) names the net::

    PROBE_CORNER=TT LANE_TYPICAL_LIB=build/lane_1100/pte_lane_typical.lib METRICS_LEVEL=top \
      METRICS_NETLIST=build/signoff/pte_top_1100/layout/final.v \
      METRICS_SPEF=build/signoff/pte_top_1100/parasitics/TT.spef \
      METRICS_SDC=constraints/pte_top_1100_func.sdc FLOW_GRADE=1100 (and the metrics' LANE_* views)
    clock pins at TT: 4820
    63.40 ps gen_lane[0].u_bc_gate.u_icg/CLK net clknet_leaf_6_clk driver clkbuf_leaf_6_clk/Y (BUFx12_ASAP7_75t_R) loads 5
    60.06 ps gen_lane[1].lane_pt_data[27]$_DFF_P_/CLK net clknet_0__05200_ driver clkbuf_0__05200_/Y (BUFx12_ASAP7_75t_R) loads 64
    60.06 ps gen_lane[1].lane_pt_data[12]$_DFF_P_/CLK net clknet_0__05200_ driver clkbuf_0__05200_/Y (BUFx12_ASAP7_75t_R) loads 64
    ...
    59.95 ps gen_lane[1].lane_pt_data[47]$_DFF_P_/CLK net clknet_0__05200_ driver clkbuf_0__05200_/Y (BUFx12_ASAP7_75t_R) loads 64

The worst registers are the 64 of lane 1's point data stage behind one
clock gate, whose branch the tree builder left as a single BUFx12 driving
all 64 registers; the flow's sizing had already raised it to the strongest
buffer. This session reads 60.06 ps at the pin where sign-off reads
59.989 ps, and six register pins at 60.00 ps or more: a weakness of the
layout by this probe, 0.06 ps over the limit, while sign-off, which judges
it, passes it. The first line is a clock gate's clock pin, which sign-off's
register count (4,732 pins) leaves out, at 63.4 ps. A later layout would
split gated branches of that size into two leaves, which the flow does not
do.

Layouts
-------

Release 1.0's revision A, built beside the grade from the same commit,
equals release 1.0 byte for byte. After the run, ``make revb`` in the same
clone made revision B by its ECO on the run's revision A with the ECO
scripts of this commit:

=============================== ================================================================
DEF                             SHA-256
=============================== ================================================================
release 1.0, lane, revision A   ``51eaa1c9a1866cb9f79987fb339310f9bbf4c52229cbcb0ae3199117c0bd1fba``
release 1.0, top, revision A    ``f6740bb3c3cd75a6660b33469b6bcfa74647ec40eaef27f4dfdf15eea96a9949``
release 1.0, lane, revision B   ``cfcbf00c6c0856593658938eddd10e1917dd4682384086139d25b6649c6658b3``
release 1.0, top, revision B    ``0b7e8c908cfd7023dc9d705281bd43a0fd0f6e37e446076124e602c45395934e``
grade, lane                     ``226d20dd8f0417d6931eae7cc6c9a4796aab18125da0ab412c15129d38671d76``
grade, top, routed              ``65fe00e374f222e0f3f1aa021d2e8b42df0bc553e52a49833d5470b792bfd1a8``
grade, top, after slew repair   ``8ecc984f42b1052fe07410a418138a6e4055425dca9e26df202783a98b0d8048``
=============================== ================================================================

Release 1.0's four hashes are those of a clean build at commit 3a5eb6a
(``make final-lane final-top revb``), which equal the copies of release
1.0's layouts that the machine kept. ``make revb`` (layout 6
threads, top 8) took 15 minutes beside the top's DRC draws, resized the
same 3 lane and 10 top drivers as release 1.0's ECO, and gave release
1.0's revision B DEFs at both levels.
The grade's lane equals run 31's, since no lane setting changed between the
two runs. The top's two DEFs equal those of the development tree's rebuild
with commit ba06691 (Cure tried after the run, below), from which the
hand-off views, the picture and the top's further DRC draws were made.

Figures
-------

Printed by ``flow/release/figures.py`` from the run's two ``report.json``,
beside release 1.0's revision B (runs 22 and 23, :doc:`release`), whose
hold and transition limits the grade shares, and beside the first release
run's top (32); the lane of run 31 is the lane of run 33:

=========================== ========== ========== ========== =========== ===========
Figure (sign-off)           lane 1.0 B top 1.0 B  top 1.1    lane 1.1    top 1.1
                            (22)       (23)       (32)       (33)        (34)
=========================== ========== ========== ========== =========== ===========
verdict                     PASS       PASS       PASS       PASS        PASS
clock period (ps)           1,000      1,000      909        909         909
setup WNS at SS (ps)        +24.8      +20.3      +10.6      +20.0       +25.6
hold WNS at FF (ps)         +11.9      +9.9       +11.8      +11.9       +11.8
hold WNS at SS (ps)         +30.4      +38.7      +34.9      +27.3       +34.3
clock latency (ps)          215        623        755        214         755
clock skew (ps)             47.7       64.2       79.3       30.5        77.5
port skew (ps)              37.8       21.6       31.5       20.5        35.5
clock transition at TT (ps) 53.8       56.9       53.6       51.2        60.0
static IR drop (%)          0.34       1.35       1.43       0.35        1.43
DRC markers                 0          0          0          0           0
placed cells                33,261     24,364     25,251     36,531      25,764
cell area (um2)             4,718      3,374      3,538      5,003       3,628
mutants caught (%)          96.7       93.3       93.3       96.7        93.3
control mutants caught (%)  90.0       100.0      100.0      90.0        100.0
=========================== ========== ========== ========== =========== ===========

The top's clock transition at TT prints 60.0 when rounded; sign-off read
59.989 ps against its limit of 60 ps (see The run). The grade's iteration
takes 5,209 cycles, 4,735.0 ns (``iteration_ns``, goal at most 4,740), with
an overhead of 89 cycles. Sign-off's count of logic cells over all levels
is 225,392. The frozen check's counts against release 1.0's DEFs (cells
added, resized and moved: 10,439, 21,047 and 26,092 in the lane; 6,248,
11,061 and 19,505 at the top) are recorded but not judged, because the
grade is a new implementation of the same RTL, and it keeps only the
ports, pins, pin order and outline, which passed.

Power and energy
----------------

Sign-off runs the testbench's workload at the design description's clock,
0.909 ns for the grade (``period_ns`` in the lane's and top's reports,
review finding G3), and gives the average power over it and its energy.
Release 1.0's figures were taken by sign-off's power check alone
(``--only power``) on its rebuilt layouts, at 1.0 ns. That run counted the
top's own cells without the lanes, whose report it could not read as
passed, so release 1.0's top total below is the top's own figure plus eight
times the lane's (3.99 + 8 x 39.85 = 322.8 mW, which is release 1.0's
recorded top figure).

================================= ============ ============ ============
Figure                            release 1.0  release 1.1  change
================================= ============ ============ ============
lane power (mW)                   39.85        42.47        +6.6%
lane workload energy (nJ)         959.4        930.4        -3.0%
top power, lanes included (mW)    322.8        344.5        +6.7%
top workload energy (nJ)          7,771        7,546        -2.9%
================================= ============ ============ ============

The workload energy is sign-off's ``workload_energy_nj`` over the
testbench's whole workload run, which is the same sequence of transfers at
both clocks. The grade takes 6.7% more power at 10% more clock frequency,
and 3% less energy for the same work, because its run is 9% shorter, which
cuts the energy of the memories' fixed power (3 and 2 mW each in sign-off's
analysis) and of leakage. The top's own cells take 3.99 mW in release 1.0
and 4.66 mW here (344.46 - 8 x 42.47), of which the clock tree 1.42 mW.

Flat timing
-----------

``make flat-timing-1100`` timed the top with its eight lanes flat on
sign-off's netlists and extractions, at each corner in a session of its
own:

========================================= ======== ========
Figure (ps)                               SS       FF
========================================= ======== ========
setup WNS                                 +12.34   +179.82
hold WNS                                  +27.27   +11.80
hold, top register into a lane            +159.36  +68.86
hold, lane out to a top register          +109.01  +49.88
setup, top register into a lane           +95.75   +453.59
setup, lane out to a top register         +174.87  +531.52
gap, lane alone less flat                 0.00     0.00
========================================= ======== ========

The paths between the clocks, worst of each direction (review finding G2),
with the clock latency at the worst setup path's launching and capturing
registers:

======================= ========= ========= ============ ============
Direction, corner       setup     hold      launch       capture
======================= ========= ========= ============ ============
``axi_clk`` to ``clk``  +45.94    +199.48   809.91       723.07
SS
``clk`` to ``axi_clk``  +130.09   +94.99    725.05       810.25
SS
``axi_clk`` to ``clk``  +415.81   +79.18    418.17       390.11
FF
``clk`` to ``axi_clk``  +438.66   +51.75    391.83       419.57
FF
======================= ========= ========= ============ ============

The 20 worst paths of each direction are in
``build/flat_1100/CORNER/crossing_*.rpt``. With 810 and 723 ps of
insertion on the two sides of the worst crossing at SS, the derates take
about 77 ps of it, and it still meets setup by 46 ps, so the crossing
registers were not moved.

The lanes' minimum port delays of the grade (+12 ps in, -50 ps out) hold
flat: the top's paths into a lane keep 68.9 ps of hold at FF and the lanes'
outputs 49.9 ps.

Layout metrics
--------------

``make metrics-lane-1100 metrics-top-1100`` on the routed layouts, with
sign-off's parasitics:

=============================== ============ ============ ==============
Metric                          lane         top          limit
=============================== ============ ============ ==============
SLVT share                      12.18%       11.69%       at most 28%
hold buffer area                2.95%        2.87%        under 8%
utilization, placed             54.27%                    50% to 56%
utilization, routed             57.48%                    recorded
channels                                     9.612 um     at most 12 um
south port nets, worst                       69.4 ps      120 ps
worst clock net, SS             69.4 ps      90.4 ps      100 ps
worst clock net, FF             49.9 ps      73.0 ps      100 ps
worst data net, SS              109.6 ps     102.9 ps     120 ps
hold endpoints under the gap    0, 0         0, 0         recorded
data nets over 120 ps           0, 0         0, 0         recorded
=============================== ============ ============ ==============

The hold counts take the flat-to-block gap of the run's own flat timing
(0.00 ps), because the grade's constraints hold its 10 ps of hold
uncertainty. The top's hold cells stand at the lane pins (658), ports
(423), between registers (390) and on scan links (167).

DRC draws
---------

Sign-off's DRC checks a fifth of each die's windows, drawn by a seed. On
the grade's lane, whose DEF is unchanged from run 31, four further draws
(``make drc-seeds-1100``, seeds 101 to 104) found no marker, and with
sign-off's own draw checked 94 of its 196 windows. On the top, the same
four draws ran on the layout of this run (by its SHA-256 above), two of
them beside the run and two after it. All four passed with no marker, and ``make
drc-windows-1100`` summed up the draws of each level with sign-off's own
draw of runs 33 and 34::

    windows checked in all: 94 of 196 (48.0%), by 5 runs; markers in all: 0
    drc windows pte_lane_1100 pass
    build/signoff/pte_top_1100                       pass         0   628564  391 of 1952
    ...seed101                                       pass         0   624032  391 of 1952
    ...seed102                                       pass         0   628039  391 of 1952
    ...seed103                                       pass         0   621063  391 of 1952
    ...seed104                                       pass         0   620962  391 of 1952
    windows checked in all: 1089 of 1952 (55.8%), by 5 runs; markers in all: 0
    drc windows pte_top_1100 pass

The top's draws took 12,300 s (seeds 101 and 102, partly beside the run)
and 9,100 s (seeds 103 and 104) with four threads each, about 95 s a
window a thread. The stock markers are those of the 14 or 15 rules that
stock blocks break too, which sign-off does not judge.

First release run
-----------------

Runs 31 (lane) and 32 (top): the same ``make signoff-1100
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` at commit d8d9123, from a clean
clone with an empty ``build/`` and ``HOME``, started at 23:35 UTC on
2026-12-21, with clock drivers sized for 85 ps. Two draws of the top's DRC
ran beside it at low priority and were stopped when the top was rebuilt.

The run
~~~~~~~

========================= ============ ===============================================
Step                      Duration     Verdict
========================= ============ ===============================================
layout                    942 s        release 1.0's revision A and the grade to GDS
signoff-lane-1100         1,160 s      ``SIGNOFF PASS pte_lane_1100: 28 passed``
signoff-top-1100          3,931 s      ``SIGNOFF PASS pte_top_1100: 29 passed``
bumps-top-1100            6 s          ``bumps: signoff/pte_top.bumps.toml matches the grid``
scan-lane-1100            4 s          ``SCAN PASS 8 chains``
scan-top-1100             6 s          ``SCAN PASS 68 chains``
frozen-lane-1100          4 s          ``frozen lane pass``
frozen-top-1100           16 s         ``frozen top pass``
flat-timing-1100          60 s         ``flat SS pass``, ``flat FF pass``
metrics-lane-1100         10 s         ``metrics of pte_lane: 0 checks failed``
metrics-top-1100          14 s         ``metrics of pte_top: 1 checks failed``
========================= ============ ===============================================

The run ended with ``9 passed, 1 failed`` after 101.9 minutes, 65 of them
in the top's sign-off, most of those in its DRC (391 of the die's 1,952
windows). Both levels of the grade passed sign-off. The top's layout
metrics failed on one clock net::

    transition: 26300 nets, 487 of them clock nets, worst 118.5 ps on data and 107.9 ps on clock nets
    metric clock_net_slew_ps_SS top 107.9 100.0 FAIL
    metric clock_net_slew_ps_FF top 80.8 100.0 pass

OpenSTA on sign-off's netlist and SS extraction names it: ``clknet_8_1__f_clk``,
driven by the tree's BUFx8 ``clkbuf_8_1__f_clk`` and loaded by 14 pins,
at 107.8 ps. The next nets read 86.4 ps (the output of a result port
entry gate) and 80.3 ps. The flow's own sizing of clock drivers aims at
85 ps on the flow's extraction, which reads such nets lower than sign-off's
(91 against 102.5 ps on release 1.0's trunk nets, see
:doc:`clock_net_check`), so this net passed the flow and misses the
100 ps clock limit at sign-off. Sign-off's electrical check holds the
pins of a propagated tree to the data limit and passed it. The miss stood
in ``signoff/pending`` until runs 33 and 34, and run 32 was not a release
by the project's own rule, which asks every own check to pass. The data nets' worst, 118.5 ps
in the metrics' reading, is under the 120 ps limit, as sign-off's
electrical check also found.

Layouts
~~~~~~~

The grade's routed DEFs of the run equal those of the runs that decided
them, and release 1.0's revision A, built beside the grade from the same
commit, equals release 1.0 byte for byte:

=============================== ================================================================
DEF                             SHA-256
=============================== ================================================================
release 1.0, lane, revision A   ``51eaa1c9a1866cb9f79987fb339310f9bbf4c52229cbcb0ae3199117c0bd1fba``
release 1.0, top, revision A    ``f6740bb3c3cd75a6660b33469b6bcfa74647ec40eaef27f4dfdf15eea96a9949``
release 1.0, lane, revision B   ``cfcbf00c6c0856593658938eddd10e1917dd4682384086139d25b6649c6658b3``
release 1.0, top, revision B    ``0b7e8c908cfd7023dc9d705281bd43a0fd0f6e37e446076124e602c45395934e``
grade, lane                     ``226d20dd8f0417d6931eae7cc6c9a4796aab18125da0ab412c15129d38671d76``
grade, top, routed              ``6c7b8a200902b2e8b566685b787d729bb00cf84a80a921ff76617318a765b6c2``
grade, top, after slew repair   ``390b83bc63470dfcf3096ad98a22b3fd8c05cd0a09c5fd6bec3171e7209e31ba``
=============================== ================================================================

Release 1.0's four hashes are those of a clean build at commit 3a5eb6a
(``make final-lane final-top revb``, this session), which equal the copies
of release 1.0's layouts that the machine kept. After the run, ``make revb`` in the same clone (layout 6
threads, top 8) made revision B by its ECO on the run's revision A, with the
ECO scripts of this commit, whose hold class was changed after release 1.0
(:doc:`eco_hold_trial`), and gave release 1.0's revision B DEFs at both
levels, in 11.4 minutes; the ECO resized the same 3 lane and 10 top
drivers.

Figures
~~~~~~~

Printed by ``flow/release/figures.py`` from the run's two ``report.json``,
beside release 1.0's revision B (runs 22 and 23, :doc:`release`), whose
hold and transition limits the grade shares:

=========================== ========== ========== =========== ===========
Figure (sign-off)           lane 1.0 B top 1.0 B  lane 1.1    top 1.1
                            (22)       (23)       (31)        (32)
=========================== ========== ========== =========== ===========
verdict                     PASS       PASS       PASS        PASS
clock period (ps)           1,000      1,000      909         909
setup WNS at SS (ps)        +24.8      +20.3      +20.0       +10.6
hold WNS at FF (ps)         +11.9      +9.9       +11.9       +11.8
hold WNS at SS (ps)         +30.4      +38.7      +27.3       +34.9
clock latency (ps)          215        623        214         755
clock skew (ps)             47.7       64.2       30.5        79.3
port skew (ps)              37.8       21.6       20.5        31.5
clock transition at TT (ps) 53.8       56.9       51.2        53.6
static IR drop (%)          0.34       1.35       0.35        1.43
DRC markers                 0          0          0           0
placed cells                33,261     24,364     36,531      25,251
cell area (um2)             4,718      3,374      5,003       3,538
mutants caught (%)          96.7       93.3       96.7        93.3
control mutants caught (%)  90.0       100.0      90.0        100.0
=========================== ========== ========== =========== ===========

The grade's iteration takes 5,209 cycles, 4,735.0 ns (``iteration_ns``,
goal at most 4,740), with an overhead of 89 cycles. Sign-off's count of
logic cells over all levels is 225,392. The frozen check's counts against
release 1.0's DEFs (cells added, resized and moved) are recorded but not
judged, because the grade is a new implementation of the same RTL, and it
keeps only the ports, pins, pin order and outline, which passed.

Power and energy
~~~~~~~~~~~~~~~~

Sign-off runs the testbench's workload at the design description's clock,
0.909 ns for the grade (``period_ns`` in the lane's and top's reports,
review finding G3), and gives the average power over it and its energy.
Release 1.0's figures were taken by sign-off's power check alone
(``--only power``) on its rebuilt layouts, at 1.0 ns. That run counted the
top's own cells without the lanes, whose report it could not read as
passed, so release 1.0's top total below is the top's own figure plus eight
times the lane's (3.99 + 8 x 39.85 = 322.8 mW, which is release 1.0's
recorded top figure).

================================= ============ ============ ============
Figure                            release 1.0  release 1.1  change
================================= ============ ============ ============
lane power (mW)                   39.85        42.47        +6.6%
lane workload energy (nJ)         959.4        930.4        -3.0%
top power, lanes included (mW)    322.8        344.4        +6.7%
top workload energy (nJ)          7,771        7,544        -2.9%
================================= ============ ============ ============

The workload energy is sign-off's ``workload_energy_nj`` over the
testbench's whole workload run, which is the same sequence of transfers at
both clocks. The grade takes 6.7% more power at 10% more clock frequency,
and 3% less energy for the same work, because its run is 9% shorter, which
cuts the energy of the memories' fixed power (3 and 2 mW each in sign-off's
analysis) and of leakage.

Flat timing
~~~~~~~~~~~

``make flat-timing-1100`` timed the top with its eight lanes flat on
sign-off's netlists and extractions, at each corner in a session of its
own:

========================================= ======== ========
Figure (ps)                               SS       FF
========================================= ======== ========
setup WNS                                 +10.04   +174.59
hold WNS                                  +27.27   +11.82
hold, top register into a lane            +167.88  +70.89
hold, lane out to a top register          +114.43  +52.36
setup, top register into a lane           +73.84   +445.19
setup, lane out to a top register         +191.66  +539.14
gap, lane alone less flat                 0.00     0.00
========================================= ======== ========

The paths between the clocks, worst of each direction (review finding G2),
with the clock latency at the worst setup path's launching and capturing
registers:

======================= ========= ========= ============ ============
Direction, corner       setup     hold      launch       capture
======================= ========= ========= ============ ============
``axi_clk`` to ``clk``  +44.16    +204.40   807.21       720.19
SS
``clk`` to ``axi_clk``  +109.97   +106.51   720.15       836.66
SS
``axi_clk`` to ``clk``  +412.46   +77.55    417.78       387.63
FF
``clk`` to ``axi_clk``  +433.85   +48.20    391.39       433.38
FF
======================= ========= ========= ============ ============

The 20 worst paths of each direction are in
``build/flat_1100/CORNER/crossing_*.rpt``. With 807 and 720 ps of
insertion on the two sides of the worst crossing at SS, the derates take
about 76 ps of it, and it still meets setup by 44 ps, so the crossing
registers were not moved.

The lanes' minimum port delays of the grade (+12 ps in, -50 ps out) hold
flat: the top's paths into a lane keep 70.9 ps of hold at FF and the lanes'
outputs 52.4 ps.

Layout metrics
~~~~~~~~~~~~~~

``make metrics-lane-1100 metrics-top-1100`` on the routed layouts, with
sign-off's parasitics:

=============================== ============ ============ ==============
Metric                          lane         top          limit
=============================== ============ ============ ==============
SLVT share                      12.18%       6.50%        at most 28%
hold buffer area                2.95%        3.07%        under 8%
utilization, placed             54.27%                    50% to 56%
utilization, routed             57.48%                    recorded
channels                                     9.612 um     at most 12 um
south port nets, worst                       66.8 ps      120 ps
worst clock net, SS             69.4 ps      107.9 ps     100 ps (miss)
worst clock net, FF             49.9 ps      80.8 ps      100 ps
hold endpoints under the gap    0, 0         0, 0         recorded
data nets over 120 ps           0, 0         0, 0         recorded
=============================== ============ ============ ==============

The hold counts take the flat-to-block gap of the run's own flat timing
(0.00 ps), because the grade's constraints hold its 10 ps of hold
uncertainty. The top's hold cells stand at the lane pins (604), ports
(535), between registers (410) and on scan links (174).

Cure tried after the run
~~~~~~~~~~~~~~~~~~~~~~~~

The flow's sizing of clock drivers now aims at 70 ps in place of 85 ps on
the flow's own extraction, which reads the tree's nets about a fifth lower
than sign-off's (commit ba06691). The top was rebuilt with it in the
development tree, from the same lane, and sign-off's slack and electrical
checks and the layout metrics were run on it, not the whole sign-off::

    PASS  electrical   13 of 13 items passed, 323 s
    PASS  slack        36 of 36 items passed, 324 s
    figures: period_ns=0.909 setup_slack_ns=0.025592 hold_slack_ns=0.011797
    transition: 26812 nets, 495 of them clock nets, worst 102.9 ps on data and 90.4 ps on clock nets
    metric clock_net_slew_ps_SS top 90.4 100.0 pass
    metrics of pte_top: 0 checks failed

The worst clock net reads 90.4 ps at SS, setup improves to +25.6 ps, and
the SLVT share of the top rises from 6.50% to 11.69%, still far under the
cap. The tree's stronger drivers cost setup at the clock tree stage
(-23.4 ps, against +5.2 ps) that the later repairs recovered (+22.2 ps in
the flow on extracted routes). Its DRC, drop, power, flat timing and scan
were not run, and no ``make signoff-1100`` from a clean clone has been
run with it, so at that point release 1.1 stood at
runs 31 and 32, with their miss. Runs 33 and 34 are the full
``make signoff-1100`` with this commit, and the top they built is the
development tree's rebuild byte for byte.
