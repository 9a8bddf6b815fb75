Sign-off of record
==================

Revision A
----------

Runs 16 (lane) and 17 (top) are the sign-off of record of revision A: one
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` at commit f50c551,
from a clean clone of the repository with an empty ``build/`` and an empty
``HOME``, on the machine's 15 cores, started at 05:34 UTC. At that commit
``make signoff`` built revision A and ran its checks. The layout thread
counts were the Makefile's own (6 for the lane, 8 for the top, 4 for
synthesis), and three steps ran side by side.

================== ============ ====================================================
Step               Duration     Verdict
================== ============ ====================================================
layout             718 s        both levels from the RTL to GDS, views of the lane
signoff-lane       2,001 s      ``SIGNOFF PASS pte_lane: 27 passed``
signoff-top        6,956 s      ``SIGNOFF PASS pte_top: 28 passed``
bumps-top          6 s          pass
scan-lane          4 s          ``SCAN PASS 8 chains``
scan-top           8 s          ``SCAN PASS 68 chains``
fourstate          2 s          pass
flat-timing        54 s         ``flat SS pass``, ``flat FF pass``
metrics-lane       10 s         ``metrics of pte_lane: 0 checks failed``
metrics-top        16 s         ``metrics of pte_top: 0 checks failed``
================== ============ ====================================================

The run ended with ``9 passed, 0 failed`` after 162.6 minutes. Sign-off's lock check
reads ``N/A`` in a clone without the project's parent folder, and its record
check wrote each level's figures to ``runs/signoff.csv`` instead of
comparing them. The layouts are byte for byte those that the flow gave in
the development tree at the same scripts, and the pictures in ``images/``
show them.

Its figures against the runs that first passed:

=================================== ======== ======== ========= =========
Figure (sign-off)                   lane 12  lane 16  top 15    top 17
=================================== ======== ======== ========= =========
setup WNS at SS (ps)                +16.4    +24.8    +17.3     +20.3
hold WNS at FF (ps)                 +25.5    +16.9    +17.3     +14.9
hold WNS at SS (ps)                 +49.1    +35.4    +41.7     +43.7
clock latency (ps)                  215      215      637       623
clock skew (ps)                     46.8     47.7     68.7      64.3
port skew (ps)                      37.1     37.8     23.3      21.7
static IR drop (%)                  0.34     0.34     1.35      1.35
DRC markers                         0        0        0         0
placed cells                        36,787   33,261   24,822    24,364
cell area (um2)                     4,995    4,717    3,448     3,374
power (mW)                          40.0     39.9     324       323
mutants caught, all and control (%) 96.7, 90 96.7, 90 93.3, 100 93.3, 100
=================================== ======== ======== ========= =========

The layout metrics of the same run, on sign-off's netlists and extraction:

================================== ======= ======= ====== ======
Figure                             lane 12 lane 16 top 15 top 17
================================== ======= ======= ====== ======
SLVT share (%)                     8.22    8.87    0.03   0.07
hold buffer area (%)               7.93    2.85    6.00   3.90
utilization, placed (%)            52.4    52.4
utilization, routed (%)            57.4    54.2
revision B hold endpoints (SS, FF) 0, 0    0, 0    0, 10  0, 0
revision B data nets (SS, FF)      1, 0    0, 0    0, 0   0, 0
south port nets, worst (ps)                        87.5   109.4
================================== ======= ======= ====== ======

The revision B counts of runs 12 and 15 asked for 10 ps of slack under A's
constraints, and those of runs 16 and 17 for 5 ps, the 10 ps of B's
uncertainty less A's 5 ps, plus the flat-to-block gap (0.00 ps in this run).
They are the layout tool's reading of transitions, which stays below
sign-off's on resistive data nets (see :doc:`revision_b`). The same reading
puts two of the top's clock nets over 100 ps at SS (102.5 ps at worst) on
sign-off's extraction, while sign-off's timer, on the same netlist and
extraction, reads no clock pin over 70 ps, and sign-off's clock and electrical
checks pass.

Flat timing of the run (``make flat-timing``, four threads, 54 s):

========================================= ========== ==========
Figure (ps)                               SS         FF
========================================= ========== ==========
setup WNS                                 +20.24     +242.30
hold WNS                                  +35.42     +15.39
setup, top register into a lane           +88.20     +515.91
setup, lane out to a top register         +378.12    +668.90
hold, top register into a lane            +148.30    +72.29
hold, lane out to a top register          +71.04     +37.46
hold inside one lane, flat                +35.42     +16.92
hold inside the lane, lane alone          +35.42     +16.92
gap, lane alone less flat                 0.00       0.00
========================================= ========== ==========

The arc that gave runs 12 and 15 their 8.4 ps gap (see :doc:`flat_timing`)
does not read short in this layout, so every lane-internal path is equal
flat and alone.

Hold buffers by cause
~~~~~~~~~~~~~~~~~~~~~

``metrics-lane`` and ``metrics-top`` count each string of hold cells under
one cause, followed back through buffers to its source. The figures come from
the routed DEFs of runs 16 and 17 with the script of commit 905e09b; the run
itself used the earlier script, which stopped at the first buffer and so
counted the strings behind input buffers under paths between registers.

================================ ===================== =====================
Cause                            lane (cells, um2)     top (cells, um2)
================================ ===================== =====================
memory input                     110, 8.0              0, 0
lane pin                         0, 0                  834, 50.1
scan link                        328, 19.3             207, 12.6
port                             769, 48.0             478, 35.9
path between registers           900, 60.4             697, 42.9
================================ ===================== =====================

A lane input carries a minimum input delay of 0 ps from the spine's mean
clock arrival, its port budget, so each input register's path needs padding
up to the hold requirement, and these strings are a third of the lane's hold
cells. At the top the lane pins take the largest share: the lanes' views
state their input hold requirements against the same budget. Flat timing
reads the top-to-lane hold paths with 72.3 ps to spare at FF, so the
budget's 0 ps is conservative by that much. The restitched scan chains cross
leaves 329 times instead of 2,602, and their links take 15% of the lane's
hold cells.

What changed since runs 12 and 15
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The lane restitches its scan chains leaf by leaf after the clock tree,
  repairs hold with the platform's delay cells to 15 ps (the budgets
  chapter, Hold targets) in place of 25 ps, and holds data nets to 120 ps in
  its repair on extracted routes. Its hold buffers fell from 7.93% to
  2.85 of its cell area and its cells from 36,787 to 33,261.
- The top routes its clock tree on M6 and M7, where a 180 um trunk net of
  the spine had reached 101 ps on M4 and M5, and keeps 10 ps of setup in
  hand in its repair on extracted routes. Three other cures were tried on
  the routed top in the development tree and dropped: cutting every clock
  wire at 100 um raised the registers' latency by 90 ps and missed setup at
  global route; a double-width rule on the trunk nets left two pins at
  101.8 ps and 100.6 ps and raised the skew to 92.8 ps; moving branch
  buffers to the middle of their loads raised the skew to 111.6 ps and left
  two other pins over 100 ps. On M6 and M7 the tree's skew at global route
  fell from 160 ps to 98 ps. Its hold buffers fell from 6.0% to
  3.90.
- Both levels carry the frozen outline as a goal on ``die_area_um2`` from
  the locked limits.

Nothing was left unmet, and ``signoff/pending`` holds only the mutant
survivors that no input reaches.
