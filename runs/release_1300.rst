Release 1.3
===========

Release 1.3 is the 1.0 GHz block with spare cells in the base layers of both
levels, in revisions A and B, so that a later logic fix can be made in the
metal layers alone. It keeps the RTL, the testbench, the locked limits of
``pte_lane``, ``pte_top``, ``pte_lane_b`` and ``pte_top_b``, the outlines,
pins and pin order, macro places, lane placements, power grid and bump feed
points of both levels, and release 1.2's clock tree rules and margins. Each
level's placement now holds the spares (the floorplan chapter, Spare cells),
and every stage after it is run again. Revision B is made again by its ECO
on the new revision A.

Runs 43 to 46 are the release run: one ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=10 SIGNOFF_PARALLEL=1`` at commit 8801a8b, from a clean clone
with an empty ``build/`` and an empty ``HOME`` (``env -i PATH=... HOME=...``,
``SYNTH_THREADS=8 EQUIV_THREADS=8 PNR_THREADS=6``), on the machine's 15
cores, with sign-off 1.6d, started at 02:01 UTC on 2026-12-23. It built both
levels of revision A from the RTL to GDS and revision B by its ECO in 363 s,
then signed off the four configurations and ran the own checks one at a
time, and ended ``23 passed, 0 failed`` after 101 minutes::

    SIGNOFF PASS pte_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pte_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN pte_lane_b (not signed off): 26 passed; open: frozen, goals; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pte_top_b (not signed off): 28 passed; open: levels; not applicable: lock, antenna, rebuilt, faults, record
    23 passed, 0 failed

Revision A is signed off at both levels. Revision B is open at both: the
lane's ECO changed nothing, sign-off's frozen check cannot judge a layout
equal to its start, and the top's ``levels`` check stays open with the
lane's run (see Revision B). Every other check of both passed, and every own
check of the project passed, the new spare checks among them. The run's
figures are in ``runs/signoff.csv``, renewed by ``--record``. Commit 8801a8b
differs from the release commit only in records, the README and the
pending list's text, and holds its flow, constraints, RTL and testbench.

Release run
-----------

========================= ============ ===============================================
Step                      Duration     Verdict
========================= ============ ===============================================
layout                    363 s        both revisions to GDS
signoff-lane              502 s        ``SIGNOFF PASS pte_lane: 27 passed``
signoff-top               2,066 s      ``SIGNOFF PASS pte_top: 28 passed``
bumps-top                 2 s          pass
scan-lane, scan-top,      4, 8, 6 s    pass, 62 and 172 spare flops exempt
scan-top-b
fourstate                 2 s          pass
spares-lane, -top         2, 4 s       pass
spares-lane-b, -top-b     4, 6 s       pass, no spare moved or reconnected
flat-timing, -b           32, 26 s     pass at SS and FF
metrics-lane, -b          8, 6 s       ``0 checks failed``
metrics-top, -b           10, 8 s      ``0 checks failed``
signoff-lane-b            686 s        ``SIGNOFF OPEN pte_lane_b: 26 passed``
signoff-top-b             2,266 s      ``SIGNOFF OPEN pte_top_b: 28 passed``
frozen-lane, frozen-top   2, 6 s       pass
eco-report-lane           2 s          pass, 0 of 33,778 changed, 2 items open
                                       on tool rows
eco-report-top            2 s          pass, 0.008% changed (sign-off 0.012%),
                                       levels open with the lane
========================= ============ ===============================================

Lines of the run's logs::

    metric clock_net_slew_ps_SS top 69.7 100.0 pass
    metric clock_net_slew_ps_FF top 57.6 100.0 pass
    metric clock_pin_slew_ps_TT top 45.2 60.0 pass
    metric clock_pin_slew_ps_TT lane 53.9 60.0 pass
    flat SS setup_wns_ps 25.88
    flat FF hold_wns_ps 16.74
    SPARES PASS top_b: 86 full clusters, 1204 spares, worst distance 18.036 um, spare area 3.99%
    open: B open on a tool row: frozen/run: frozen.start is the final layout itself
    open: B open with a block: levels/pte_lane: build/signoff/pte_lane_b/report.json says OPEN

Layouts
-------

=============================== ================================================================
DEF                             SHA-256
=============================== ================================================================
lane, revision A                ``b6874c888ff86a704d3a8810721b48cfd130b4e904cd6ce1fa2d02d2d25c24be``
lane, revision B                ``b6874c888ff86a704d3a8810721b48cfd130b4e904cd6ce1fa2d02d2d25c24be``
top, floorplan                  ``579b7dfa8f82e2f77f6a1deed4e6850cc5f362768f4ea2642aae682a559a9ffc``
top, power grid                 ``4131b98955ab1fcb99d8188ae984ae36620f2c5fb82589815fcf53b0e2868c53``
top, placed                     ``72be619189144e940ceaa364b3efba412366acbf8daf2b46e90b8e747355e883``
top, revision A                 ``60523964abcbbaba72dbc52e44b0912b475906145fe8f1ba9da326af6f46a297``
top, revision B                 ``ca7c8a6041b2e5b30c6ffe2e9c20c993e4202fceea8ab3c3adb888eb9f922dd0``
=============================== ================================================================

The lane's ECO changed nothing, so its two revisions are one layout. The
top's floorplan and power grid DEFs equal release 1.2's, because the spares
enter at placement. The same DEFs came out of the two earlier runs (below) and
of a build in the developers' tree at commit 2a05ed8, which served the DRC
draws below.

Against release 1.2
~~~~~~~~~~~~~~~~~~~

Release 1.2 was built again from its commit, 43b3de3 (``make
final-lane views-lane final-top revb``), and its four routed DEFs equal
release 1.2's by SHA-256 (51eaa1c9, cfcbf00c, 093d17ef, b933a5e3).
``make frozen-1200`` compares each level and revision of this release with
it: the die area and pins sections of the DEFs byte for byte
(``flow/release/same_sections.py``), and the macros, lane placements and
power grid shapes (``flow/eco/frozen_geometry.py``). All eight comparisons
pass::

    sections lane pins: 47213 and 47213 bytes, sha256 e13298eaf5feaa21 and e13298eaf5feaa21, equal
    sections top pins: 169467 and 169467 bytes, sha256 20af8ec4ffab1d1b and 20af8ec4ffab1d1b, equal
    frozen top macros 8 same
    frozen top power_shapes 296335 same
    frozen lane power_shapes 59964 same
    sections lane pass, frozen lane pass, sections top pass, frozen top pass (A and B)

The bump feed points are the committed ones (``bumps-top`` in the run). The
section comparison was seen to fail on a DEF with its die area changed and
on the lane's DEF against the top's.

1.1 GHz grade
~~~~~~~~~~~~~

The grade turns both new settings off (``spare_cells`` and
``clock_split_strongest``). ``make layout-1100`` at commit 2a05ed8 gave
release 1.1's three DEFs by SHA-256: lane 226d20dd, top 65fe00e3, top after
the slew repair 8ecc984f (the record of release 1.1, Layouts).

Spares
------

The flow inserted the spares after global placement and counted them after
every stage (``spares: 434 present, 434 inserted, 0 lost`` in each stage log
of the lane, 1204 at the top). The spare check read each routed DEF
(``make spares-lane`` and the others, in the run)::

    spares lane clusters: 31, 31 full
    spares lane tie-offs: 775 inputs, 589 on hi nets, 186 on lo nets, 0 elsewhere
    spares lane outputs: 372 open (0 on a net of their own), 0 connected, 62 tie outputs on tie nets
    spares lane distance: worst 18.117 um, rebuffer2434 (INVx4_ASAP7_75t_R) at 17.874 51.975 from cluster c017 at 26.946 42.930 (at most 20 um, 33338 logic cells)
    spares lane area: 53.33 um2 of spares in 4812.96 um2 of standard cells, 1.11% (at least 1%)
    spares top clusters: 86, 86 full
    spares top tie-offs: 2150 inputs, 1634 on hi nets, 516 on lo nets, 0 elsewhere
    spares top outputs: 1032 open (0 on a net of their own), 0 connected, 172 tie outputs on tie nets
    spares top distance: worst 18.036 um, rebuffer1496 (BUFx3_ASAP7_75t_L) at 302.508 178.875 from cluster c053 at 294.327 169.020 (at most 20 um, 23140 logic cells)
    spares top area: 147.96 um2 of spares in 3707.20 um2 of standard cells, 3.99% (at least 1%)

======================== ================= =================
Figure                   lane              top
======================== ================= =================
clusters                 31 (24 + 7)       86 (72 + 14)
spare cells              434               1,204
spare flops, clocks      62 on ``clk``     158 on ``clk``,
                                           14 on ``axi_clk``
spare area               53.3 um2          148.0 um2
share of standard cells  1.11%             3.99%
worst distance           18.117 um         18.036 um
threshold                RVT               RVT
======================== ================= =================

The spare check passed on both revisions, B against A's DEF with no spare
moved or reconnected, and its test (``make test-spares``) failed each of
six damaged copies of the placed lane for its own reason: a cluster
removed, a spare input on a logic net, a spare output on a logic net, a
spare moved three sites against the reference, and a DEF cut inside its
nets. The scan check's new case (``make test-scan-spares``) fails a spare
flop whose output drives a logic gate (``structure lane FAIL spare flop
spare_c000_dff_0 is in no chain and drives the net spare_c000_dff_0_load,
which reaches _29307_/A``), and so does the floorplan check's
(``spare_flop_used: fails as it must (FAIL scan: the chains hold 4993 of
4994 scan flops)``).

Utilization
~~~~~~~~~~~

================================= ============= =============
Lane                              release 1.2   release 1.3
================================= ============= =============
placed cells with taps            4,599.3 um2   4,653.5 um2
placed utilization (rows)         52.4%         53.0%
floorplan check (free core)       52.2%         52.9%
routed utilization (rows)         54.2%         54.8%
================================= ============= =============

The spares add 0.6 points to the lane's placed utilization, against the
specification's 53% (the floorplan check allows 53 +- 1%).

Clock trees
-----------

============================ ============= ============= ============= =============
Figure                       lane 1.2      lane 1.3      top 1.2       top 1.3
============================ ============= ============= ============= =============
``clk`` mean arrival, SS     215.0 ps      216.8 ps      653.1 ps      628.5 ps
``axi_clk`` mean arrival, SS                             654.4 ps      642.4 ps
skew, sign-off               47.7 ps       35.0 ps       84.2 ps       79.6 ps
port skew, sign-off          37.8 ps       23.3 ps       22.6 ps       30.2 ps
registers, flow              223.9 to      223.5 to      655.3 to      615.4 to
                             276.8 ps      262.0 ps      749.7 ps      710.9 ps
worst clock net, SS          71.1 ps       67.2 ps       76.3 ps       69.7 ps
worst clock net, FF          51.1 ps       52.6 ps       63.2 ps       57.6 ps
clock pins at TT             53.8 ps       53.9 ps,      44.5 ps,      45.2 ps,
                                           gates 45.0    gates 42.8    gates 37.4
============================ ============= ============= ============= =============

Release 1.2's lane figures are from a sign-off run of its clocks check
(``--only clocks``) on release 1.2 rebuilt at 43b3de3, with the layout
metrics on that run's extraction, and its top figures from its release
record. The spare flops add 62 sinks to the lane's tree
and 172 to the top's. In the first layout of this release, the top's tree
builder hung seven clock gates 126 um apart on one ``BUFx12``, which read
77 ps on the global routes, and the flow's extraction of the routed top read
113.5 and 105.7 ps at two of those gates' clock pins. A net that the
strongest buffer still drives over the 70 ps target is now split in two by
location (the clocking chapter), which split two nets at the tree stage and
six on the global routes, and the routed top then read no transition over
its limits.

Figures
-------

============================= ================ ================ ================ ================
Figure                        lane 1.2         lane 1.3         top 1.2          top 1.3
============================= ================ ================ ================ ================
setup, SS, A                  +24.8 ps         +31.2 ps         +26.2 ps         +47.5 ps
hold, FF, A                   +16.9 ps         +17.0 ps         +19.4 ps         +16.7 ps
hold, FF, B                   +11.9 ps         +12.0 ps         +14.4 ps         +11.7 ps
flat setup, SS                                                  +24.44 ps        +25.88 ps
flat hold, FF, A and B                                          +16.92, +11.92   +16.74, +11.74
crossings at SS, both ways                                      +119.65,         +161.08,
                                                                +62.27 ps        +47.52 ps
SLVT share                    8.87%            8.70%            0.12%            0.05%
hold buffer area              2.85%            2.95%            4.41%            2.89%
cell area, sign-off           4,717.5 um2      4,769.3 um2      3,402.0 um2      3,452.2 um2
power, sign-off workload      39.85 mW         40.00 mW         322.92 mW        324.24 mW
leakage                                        0.816 mW                          0.008 mW
static IR drop                                 0.34%            1.35%            1.35%
============================= ================ ================ ================ ================

The top's power counts the eight lanes at their own runs' power. The spares
add 0.15 mW to each lane, mostly the clock pins of its 62 spare flops, and
1.3 mW to the whole block. Sign-off's equivalence (``equiv``) and RTL
(``rtl``) checks passed at both levels with the spares in, and so did the
project's equivalence check of the placed lane (``make equiv-lane-placed``,
``EQUIVALENT``). The top's registers are clocked about 25 ps earlier than in
release 1.2 (Clock trees). The worst paths of the two releases were not
compared path by path, so the gain in setup at the top and the 15 ps that
the crossing from ``axi_clk`` to ``clk`` lost are figures only.

Revision B
----------

The ECO on the new revision A changed nothing in the lane (0 of 33,778
instances) and resized 2 and moved 1 of the top's 24,352 (0.012%), none of
them a spare::

    eco changes: 0 added, 0 resized, 0 moved, 0 removed, of 33778 instances
    eco changes: 0 added, 2 resized, 1 moved, 0 removed, of 24352 instances

Sign-off's frozen check keeps ports, clock tree, logic, pins, pin order and
outline of revision A, and at the top it passed (``PASS frozen``), with no
spare among the changed cells. At the lane it could not run: the ECO left
the lane equal to revision A, because revision A's lane already meets B's
hold and transition targets (B's hold at FF +12.0 ps, worst data pin
113.4 ps), and sign-off stops with ``frozen.start is the final layout
itself``. It stopped the same way with a copy of A's DEF in another folder,
so it compares contents. The check and the 3% goal that rests on it are
'tool:' rows of ``signoff/pending``, which leaves ``pte_lane_b`` open, and
the top's ``levels`` check, which takes only a block run that says PASS,
leaves ``pte_top_b`` open with it. The project's frozen geometry check,
the spare check of revision B against A and the ECO report stand in, and
all three pass::

    frozen lane pass
    SPARES PASS lane_b: 31 full clusters, 434 spares, worst distance 18.117 um, spare area 1.11%
    changed share, %           n/a                           0.000      at most 3   pass
    spares changed             n/a                           0          at most 0   pass

Start of a later metal fix
--------------------------

A functional fix after the base masks is a script on each revision's own
routed database of this release, never revision B made again from a fixed
revision A, whose ECO would add base cells. The starting points are the
routed databases that ``make`` builds at the release commit, whose DEFs
have the hashes above: ``build/lane/6_final.odb`` and
``build/top/6_final.odb`` for revision A, and ``build/lane_b/6_final.odb``
and ``build/top_b/6_final.odb`` for revision B. The fix takes its gates,
flops, hold delays and slew buffers from the spares, reconnects them in the
metal layers, stitches a used spare flop into the nearest scan chain, and is
judged by sign-off's frozen check with ``base_layers`` kept against that
revision's database and by equivalence with the changed RTL.

DRC draws
---------

Sign-off's DRC checks a fifth of each die's windows, drawn by a seed. Four
further draws on each level of revision B (``make drc-seeds`` rules, seeds
101 to 104, each ``signoff run signoff/pte_LEVEL_b.toml --only drc --seed N``
in a folder of its own) ran in the developers' tree at commit 2a05ed8, whose
revision B DEFs equal the release run's, and ``flow/release/drc_windows.py``
summed them with the release run's own draw::

    windows checked in all: 95 of 196 (48.5%), by 5 runs; markers in all: 0
    drc windows pte_lane_b pass
    windows checked in all: 1068 of 1952 (54.7%), by 5 runs; markers in all: 0
    drc windows pte_top_b pass

Every draw passed with no judged marker. The lane's draws took about 13
minutes each at two threads, the top's 91 to 95 minutes each at three,
beside the release runs. The window files of the top's seeds 101 and 102
were deleted when the disk filled (Second run, below). Their checked results
were kept, and the window files were cut again by the same seed in a
scratch folder, with the run stopped after the cut and before any check,
and copied back, so that the summary can name their windows. Revision A
shares B's lane and differs from B's top in three cells, and was checked
only by sign-off's own draw. The other 101 of the lane's windows and 884 of
the top's were checked by no draw.

Earlier runs of this release
----------------------------

First run, at commit 2a05ed8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same ``make signoff`` ran at 2a05ed8 from 23:45 UTC on 2026-12-22, in a
clean clone with an empty ``build/`` and ``HOME``. Its seven DEFs equal the
release run's. It ended ``19 passed, 4 failed`` after about 115 minutes::

    SIGNOFF PASS pte_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pte_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL pte_lane_b (not signed off): 26 passed; failed: frozen, goals; ...
            error run: frozen.start is the final layout itself
    SIGNOFF FAIL pte_top_b (not signed off): 28 passed; failed: levels; ...
            fail pte_lane: build/signoff/pte_lane_b/report.json says FAIL
    FAIL: B report build/signoff/pte_lane_b/report.json: verdict is FAIL, not PASS

The lane's ECO had changed nothing, so sign-off's frozen check met a
revision B equal to revision A, and the top's ``levels`` check and both ECO
reports failed with the lane's run. Commit 6e78e06 added the two 'tool:'
rows, and 8801a8b let the ECO report take a run that is open on tool rows
alone. Every other check of the run passed, among them the spare check at
all four levels, ``frozen-lane`` and ``frozen-top``.

Second run, at commit 8801a8b
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Started at 01:37 UTC, it built the same layouts and passed ``pte_lane``'s
sign-off. At about 01:58, during the sign-off of ``pte_top``, the machine's
disk filled, with two of the DRC draws below writing their window files
beside it and the build folders of earlier releases' runs still on it. The
sign-off and the step runner stopped on the write errors, and the run left
no verdict. The old folders were removed and the release run above was
started in a new clone.


Hand-off
--------

``make handoff`` ran in the release run's clone on its databases, after the
run, in about 4 minutes. It wrote 36 files, 647 MB, for both revisions and
levels into ``build/handoff/``, and ``sha256sum -c MANIFEST.sha256`` passed
on all 36. The lane's files are new in this release, because the lane was
placed again with its spares. The integration notes (Release 1.3) state
what changed for the chip.

Not checked
-----------

- ``pte_lane_b`` and ``pte_top_b`` are ``SIGNOFF OPEN``, not signed off by
  sign-off, on the two 'tool:' rows of the lane's frozen check and its 3%
  goal, and the top's ``levels`` check with them. The frozen geometry
  check, the spare check against revision A and the ECO reports stand in.
- DRC is sampled (see DRC draws).
- The top's channels and the gap between lanes 5 and 6 hold no logic after
  placement, so they got no cluster. Every logic cell of both routed
  databases is within 18.2 um of a full cluster.
- Sign-off's electrical check still holds clock tree pins to the data limit
  (the ``clock_net_slew_ps`` row, tried last with sign-off 1.6d on
  2026-12-22; the machine still has 1.6d, so it was not tried again). The
  layout metrics read 69.7 ps at SS on the top's worst clock net.
- The fix that the spares are for was not tried: no metal-only ECO was run
  on this release's databases, and the spare flops' use in a chain is
  checked only by the scan and floorplan checks' damaged cases.
- The eco report's spare row was seen to fail once, on a change list with
  a spare resized, by hand; its test has no such case.
- The worst paths of this release and of release 1.2 were not compared
  path by path.
