Revision B
==========

Runs 18 (lane) and 19 (top) are revision B: ``make signoff-revb
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` at commit 551af65, in a clean clone
that held copies of the routed databases of runs 16 and 17 (``build/lane``,
``build/top`` and ``build/synth``), so that the ECO started from the
databases of the run of record. The lane's and top's final stages were
content-stamped under an absolute path of the route repair hook in that run,
so the clone's make reran them once; both came out byte for byte equal to
runs 16 and 17 (DEF, netlist and extraction compared), and the ECO read
those.

Violations of A against B's limits
----------------------------------

Revision A's flow already repairs toward B's limits (budgets chapter, Hold
targets; data nets to 120 ps), so the counts that every A run records were
nil for runs 16 and 17: no hold endpoint under 5 ps plus the flat-to-block
gap, and no data net over 120 ps, at SS or FF, in the layout tool's reading.
Sign-off's timer reads the transition behind a resistive wire higher than
the layout tool does, and the ECO's own check with it (pins over 97% of
120 ps, A's routed netlists and the flow's extraction) found:

========= ============================================ ======================================
Level     Class                                        Found in A
========= ============================================ ======================================
lane      slew, SS                                     15 pins on 3 nets, worst 119.4 ps
lane      slew, FF                                     none
lane      hold, SS and FF, under 10 ps plus 9 ps       none (worst 12.4 ps at FF)
top       slew, SS                                     22 pins on 10 nets, worst 141.0 ps
top       slew, FF                                     none
top       hold, SS and FF, under 10 ps plus 9 ps       none (worst 14.3 ps at FF)
========= ============================================ ======================================

At the top, 12 of those pins were over 120 ps at sign-off in A's own
reading of run 17 (worst 134.1 ps at ``rebuffer5/A``), where A's limit is
160 ps.

What the ECO changed
--------------------

One round was enough at each level: after it the check found no pin over
116.4 ps at either corner. Every change is a slew repair of the driver:

========= ========================================================== ===========================
Level     Changes                                                    Share of A's instances
========= ========================================================== ===========================
lane      3 resized (a BUFx5 to BUFx10, two delay cells to BUFx2),   4 of 33,267, 0.012%
          1 of them moved by 0.27 um when legalized
top       10 resized (BUFx2 to BUFx4, BUFx3 to BUFx6f, BUFx4 to      17 of 24,372, 0.070%
          BUFx8, two delay cells to BUFx2), 7 of them moved by
          0.3 to 3.3 um when legalized
========= ========================================================== ===========================

No cell was added. Hold kept its margin at both corners, so the hold class
changed nothing. Replacing the two delay cells by buffers took some hold
delay off their paths, which stayed above the target.

Sign-off of revision B
----------------------

The ECO's layouts were built by the same scripts at commit b123765, in a
first run whose lane sign-off failed only its frozen check: sign-off's
reader could not open the layout tool's database given as the start
(``incompatible database schema revision 0.139 > 0.129``), and the goal on
the frozen check's figures failed with it. The configurations now give
revision A's routed DEF as the start, and the run above reused that run's
ECO results unchanged.

========================= ============ ===============================================
Step                      Duration     Verdict
========================= ============ ===============================================
layout (revb)             7 s          the ECO's results from the first run, unchanged
signoff-lane-b            1,797 s      ``SIGNOFF PASS pte_lane_b: 28 passed``
frozen-lane, frozen-top   6 s, 20 s    ``frozen lane pass``, ``frozen top pass``
scan-top-b                30 s         ``SCAN PASS 68 chains``
signoff-top-b             6,213 s      ``SIGNOFF PASS pte_top_b: 29 passed``
flat-timing-b             64 s         ``flat SS pass``, ``flat FF pass``
metrics-lane-b            12 s         ``metrics of pte_lane: 0 checks failed``
metrics-top-b             18 s         ``metrics of pte_top: 0 checks failed``
eco-report-lane           2 s          ``eco report lane pass``
eco-report-top            2 s          ``eco report top pass``
========================= ============ ===============================================

=================================== ========= ========= ========= =========
Figure (sign-off)                   lane 16   lane 18   top 17    top 19
=================================== ========= ========= ========= =========
limits                              A         B         A         B
setup WNS at SS (ps)                +24.8     +24.8     +20.3     +20.3
hold WNS at FF (ps)                 +16.9     +11.9     +14.9     +9.9
hold WNS at SS (ps)                 +35.4     +30.4     +43.7     +38.7
worst data transition (ps)          116.1     116.1     134.1     111.5
clock skew (ps)                     47.7      47.7      64.3      64.2
placed cells                        33,261    33,261    24,364    24,364
cells resized, moved, added         0, 0, 0   3, 1, 0   0, 0, 0   10, 7, 0
changed share of A's cells (%)      0         0.012     0         0.070
=================================== ========= ========= ========= =========

The run ended with ``10 passed, 0 failed`` after 135 minutes, 104 of them
in the top's sign-off, most of that in DRC. The changed share is sign-off's
goal, resized and moved cells counted each, over its placed cells.

Both frozen checks of sign-off found no change to the ports, the clock tree,
the logic, the pins, their order or the outline; the lane rerouted 3 nets
and the top 66. The project's frozen geometry check found the macros, the
lanes' placements and every power shape as in revision A at both levels. At
both levels the hold at FF is revision A's less the 5 ps of added
uncertainty, and the setup WNS is unchanged.

What each change costs was read at SS under B's constraints, as the worst
setup and hold slack of the paths through each resized driver, in A and in
B (the flow's extraction). Seven of the top's ten drivers and one of the
lane's three drive the scan enable's buffer tree, which functional mode
holds constant and shift mode times at 4 ns, so no functional path passes
them. On the others every change gained setup and spent hold, all far from
either limit:

============================= ========== ====================== =====================
Driver                        Level      Setup, A to B (ps)     Hold, A to B (ps)
============================= ========== ====================== =====================
``hold10335`` (HB2 to B)      lane       +554.2 to +621.3       +185.9 to +133.2
``load_slew12238`` (HB1 to B) lane       +138.4 to +187.6       +259.9 to +226.5
``rebuffer1079``              top        +152.7 to +159.6       +433.1 to +417.8
``rebuffer1187``              top        +157.1 to +180.8       +462.2 to +438.4
``load_slew9805``             top        +328.3 to +352.9       +165.9 to +149.8
``load_slew12823``            top        +225.8 to +238.0       +257.9 to +252.3
============================= ========== ====================== =====================

B stands for BUFx2. The top's worst data transition at sign-off fell from 134.1 ps to 111.5 ps (``rebuffer2880/A``), under B's
120 ps; the lane's stayed at 116.1 ps.

The ECO reports (``make eco-report-lane eco-report-top``), which count a
resized and moved cell once over A's instances with macros, read::

    Figure                     Revision A Limit       Result Revision B Limit       Result
    changed share, %           n/a                           0.009      at most 3   pass      (lane)
    hold WNS at FF, ps         +16.92     at least 0  pass   +11.92     at least 0  pass      (lane)
    data transition, ps        116.10     at most 160 pass   116.10     at most 120 pass      (lane)
    changed share, %           n/a                           0.041      at most 3   pass      (top)
    hold WNS at SS, ps         +43.71     at least 0  pass   +38.71     at least 0  pass      (top)
    hold WNS at FF, ps         +14.91     at least 0  pass   +9.91      at least 0  pass      (top)
    setup WNS at SS, ps        +20.31     at least 0  pass   +20.32     at least 0  pass      (top)
    data transition, ps        134.10     at most 160 pass   111.50     at most 120 pass      (top)
    flat hold WNS at FF, ps    n/a                           +10.40     at least 0  pass      (top)

Flat timing of revision B, with B's constraints: setup +20.25 ps at SS and
hold +10.40 ps at FF, and the flat-to-block gap 0.00 ps at both corners.
Scan shift passes through all 68 chains of B's netlists. ``make handoff``
in the same clone wrote the 36 files of both revisions and levels, and
``sha256sum -c`` passes on its manifest.
