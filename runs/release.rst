Release 1.0
===========

Runs 20 (lane, revision A), 21 (top, A), 22 (lane, B) and 23 (top, B) are
release 1.0: one ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` at
commit 3a5eb6a, from a clean clone of the repository with an empty
``build/`` and an empty ``HOME`` (``env -i PATH=... HOME=...``), on the
machine's 15 cores, started at 09:54 UTC. It built both levels of revision A
from the RTL to GDS, revision B by its ECO on A's routed databases, signed
off all four configurations and ran every own check of both revisions, with
the Makefile's thread counts (layout 6 for the lane and 8 for the top,
synthesis 4, sign-off 8), three layout targets and three steps side by side.

The run
-------

========================= ============ ===============================================
Step                      Duration     Verdict
========================= ============ ===============================================
layout                    864 s        A to GDS at both levels, the lane's views, B's ECO at both levels
signoff-lane              1,788 s      ``SIGNOFF PASS pte_lane: 27 passed``
signoff-lane-b            1,820 s      ``SIGNOFF PASS pte_lane_b: 28 passed``
signoff-top               6,551 s      ``SIGNOFF PASS pte_top: 28 passed``
signoff-top-b             6,587 s      ``SIGNOFF PASS pte_top_b: 29 passed``
bumps-top                 4 s          ``bumps: signoff/pte_top.bumps.toml matches the grid``
scan-lane                 4 s          ``SCAN PASS 8 chains``
scan-top                  10 s         ``SCAN PASS 68 chains``
scan-top-b                8 s          ``SCAN PASS 68 chains``
fourstate                 2 s          ``FOURSTATE PASS: 3447 checks``
frozen-lane               4 s          ``frozen lane pass``
frozen-top                14 s         ``frozen top pass``
flat-timing               64 s         ``flat SS pass``, ``flat FF pass``
flat-timing-b             68 s         ``flat SS pass``, ``flat FF pass``
metrics-lane              12 s         ``metrics of pte_lane: 0 checks failed``
metrics-top               18 s         ``metrics of pte_top: 0 checks failed``
metrics-lane-b            12 s         ``metrics of pte_lane: 0 checks failed``
metrics-top-b             20 s         ``metrics of pte_top: 0 checks failed``
eco-report-lane           2 s          ``eco report lane pass``
eco-report-top            2 s          ``eco report top pass``
========================= ============ ===============================================

The run ended with ``19 passed, 0 failed`` after 156.4 minutes, 110 of
them in the two tops' sign-offs, which ran side by side, and most of those
in DRC (6,536 s and 6,567 s). Further DRC draws (see DRC draws, below) were
started beside it at a lower priority (``nice 10``) in its second minute.
Two of the top's draws were stopped by hand at 10:37 to leave memory for
the tops' sign-offs, and a small watchdog stopped two more and one of the
lane's when the machine's available memory fell under 4 to 6 GB while both
tops' sign-offs ran; the machine's used memory reached 41 GB of 47 GB then.
Those draws were lost with the machine's build folders before they were
summed up; all of them ran again later on a rebuild of revision B.
Sign-off's lock check reads ``N/A`` in a clone without the project's
parent folder, and its record check wrote each configuration's figures to
``runs/signoff.csv``, which came out equal to the committed file.

Every layout is that of runs 16 to 19: the routed DEFs of both levels of
both revisions are byte for byte equal (SHA-256), the GDS of revision B's
lane and top have the same geometry (KLayout's ``LayoutDiff`` on the
release's ``build/lane_b/final.gds`` and ``build/top_b/final.gds`` against
those of runs 18 and 19; the files differ only in their time stamps), and
the ECO reports are equal line for line. The figures below are therefore
also those of runs 16 to 19.

Figures
-------

Printed by ``flow/release/figures.py`` from the run's four
``report.json``:

=========================== =========== ========== =========== ==========
Figure (sign-off)           lane A (20) top A (21) lane B (22) top B (23)
=========================== =========== ========== =========== ==========
verdict                     PASS        PASS       PASS        PASS
setup WNS at SS (ps)        +24.8       +20.3      +24.8       +20.3
hold WNS at FF (ps)         +16.9       +14.9      +11.9       +9.9
hold WNS at SS (ps)         +35.4       +43.7      +30.4       +38.7
clock latency (ps)          215         623        215         623
clock skew (ps)             47.7        64.3       47.7        64.2
port skew (ps)              37.8        21.7       37.8        21.6
clock transition at TT (ps) 53.8        56.9       53.8        56.9
static IR drop (%)          0.34        1.35       0.34        1.35
DRC markers                 0           0          0           0
placed cells                33,261      24,364     33,261      24,364
cell area (um2)             4,717       3,374      4,718       3,374
power (mW)                  39.9        322.8      39.9        322.8
mutants caught (%)          96.7        93.3       96.7        93.3
control mutants caught (%)  90.0        100.0      90.0        100.0
cells added                 n/a         n/a        0           0
cells resized               n/a         n/a        3           10
cells moved                 n/a         n/a        1           7
changed share (%)           n/a         n/a        0.012       0.070
=========================== =========== ========== =========== ==========

Revision A is judged under A's limits (hold uncertainty 5 ps, data
transition 160 ps) and B under B's (10 ps, 120 ps). The worst data
transition at SS is 116.1 ps in the lane under both, and 134.1 ps at the
top in A against 111.5 ps in B (sign-off's electrical check; the ECO
reports, below). The layout metrics are equal in both revisions: SLVT 8.87%
(lane) and 0.07% (top), hold buffers 2.85% and 3.90% of cell area, lane
utilization 52.4% placed and 54.2% routed, channels 9.612 um, south port
nets 109.4 ps.

Flat timing across both levels (``flat-timing``, ``flat-timing-b``):

========================================= ======== ======== ======== ========
Figure (ps)                               A, SS    A, FF    B, SS    B, FF
========================================= ======== ======== ======== ========
setup WNS                                 +20.24   +242.30  +20.25   +242.30
hold WNS                                  +35.42   +15.39   +30.42   +10.40
hold, top register into a lane            +148.30  +72.29   +143.32  +67.29
hold, lane out to a top register          +71.04   +37.46   +64.02   +32.46
gap, lane alone less flat                 0.00     0.00     0.00     0.00
========================================= ======== ======== ======== ========

The ECO report of the top (``build/eco/top/report.rst``), as the run wrote
it::

    ========================== ========== =========== ====== ========== =========== ======
    Figure                     Revision A Limit       Result Revision B Limit       Result
    ========================== ========== =========== ====== ========== =========== ======
    instances of A             24372                         n/a
    instances added            n/a                           0
    instances resized          n/a                           10
    instances moved            n/a                           7
    changed share, %           n/a                           0.041      at most 3   pass
    hold WNS at SS, ps         +43.71     at least 0  pass   +38.71     at least 0  pass
    hold WNS at FF, ps         +14.91     at least 0  pass   +9.91      at least 0  pass
    setup WNS at SS, ps        +20.31     at least 0  pass   +20.32     at least 0  pass
    data transition, ps        134.10     at most 160 pass   111.50     at most 120 pass
    clock transition at TT, ps 56.93      at most 100 pass   56.93      at most 100 pass
    SLVT share, %              n/a                           0.07       at most 28  pass
    hold buffer area, %        n/a                           3.90       under 8     pass
    ...
    eco report top pass

The report's changed share counts the 10 resized and 7 moved instances
once each (the 7 moved are among the 10), 10 of 24,372; sign-off's goal
counts them twice over its placed cells (0.070%). Both are far under 3%.

DRC draws
---------

Sign-off's drc checks a fifth of a die's 10 um windows (at least 36), drawn
by a seed and weighted towards windows that hold more signal wires, so one
sign-off run leaves most of the die unchecked. On each level of revision B's
layout it ran alone (``--only drc``) with its default draw and with the four
further seeds 101 to 104 (``make drc-seeds``, each run with its own
``--out``), and ``make drc-windows`` summed them up, counting each window
once by the extents of its layers in the window file that sign-off cut.

The draws that had started beside the release run were lost with the
machine's build folders before they were summed up. All ten runs were
therefore made again at commit 065b3e9 in a clean clone, on revision B
rebuilt there by ``make revb`` (15 minutes): its ECO changed the same
instances as the release's (3 resized and 1 moved in the lane, 10 resized
and 7 moved at the top, none added). The lane's five runs took 14 minutes
side by side at 3 threads each; the top's five then took about 190 minutes,
most of it in the deck on 391 windows each.
The seeds' draws of the lane gave the same stock marker counts as the lost
runs had (25,205, 25,018, 24,897 and 23,368), so each seed draws the same
windows again.

``make drc-windows`` printed::

    drc windows of pte_lane_b
    run                                              drc    markers    stock  windows
    /var/cache/pte/seeds_build/signoff/pte_lane_b    pass         0    24605   40 of 196
    seeds_build/signoff/drc_seeds/pte_lane_b.seed101 pass         0    25205   40 of 196
    seeds_build/signoff/drc_seeds/pte_lane_b.seed102 pass         0    25018   40 of 196
    seeds_build/signoff/drc_seeds/pte_lane_b.seed103 pass         0    24897   40 of 196
    seeds_build/signoff/drc_seeds/pte_lane_b.seed104 pass         0    23368   40 of 196
    windows checked in all: 93 of 196 (47.4%), by 5 runs; markers in all: 0
    drc windows pte_lane_b pass
    drc windows of pte_top_b
    run                                              drc    markers    stock  windows
    /var/cache/pte/seeds_build/signoff/pte_top_b     pass         0   625207  391 of 1952
    /seeds_build/signoff/drc_seeds/pte_top_b.seed101 pass         0   623934  391 of 1952
    /seeds_build/signoff/drc_seeds/pte_top_b.seed102 pass         0   624215  391 of 1952
    /seeds_build/signoff/drc_seeds/pte_top_b.seed103 pass         0   619230  391 of 1952
    /seeds_build/signoff/drc_seeds/pte_top_b.seed104 pass         0   623661  391 of 1952
    windows checked in all: 1087 of 1952 (55.7%), by 5 runs; markers in all: 0
    drc windows pte_top_b pass

No run found a marker on a rule that stock blocks keep clean; the stock
markers, on rules that stock blocks break too, are counted apart and not
judged. Together the five draws checked 93 of the lane's 196 windows
(47.4%) and 1,087 of the top's 1,952 (55.7%); the rest of each die was
not checked by any run. The draws overlap because they favour the windows
with the most wiring.

Hand-off
--------

``make handoff`` ran in the same clone right after the run (about two
minutes) and wrote 36 files, 647 MB, for both revisions and levels into
``build/handoff/``: GDS, LEF, Liberty at SS, TT and FF, the routed netlist,
SPEF and the plain SDC of each mode. ``sha256sum -c`` on its
``MANIFEST.sha256`` passed. Its timing models read, for the top::

    view slow of pte_top: WNS 11.7 ps, worst hold slack 21.5 ps
    view typical of pte_top: WNS 179.1 ps, worst hold slack 15.9 ps
    view fast of pte_top: WNS 247.5 ps, worst hold slack 11.2 ps
    view slow of pte_top: WNS 11.7 ps, worst hold slack 16.5 ps
    view typical of pte_top: WNS 179.7 ps, worst hold slack 10.9 ps
    view fast of pte_top: WNS 248.0 ps, worst hold slack 6.7 ps

(revision A, then B; read in the layout tool on the flow's extraction, with
the lanes' timing models and without the ports' driving cells, so they
differ from sign-off's flat figures above).
