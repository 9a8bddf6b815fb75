# Pose-tracking engine

The pose-tracking engine (PTE) is the photometric tracking block of an AR
headset's SLAM processor. It evaluates one Gauss-Newton step of direct
photometric tracking: the host loads a 121 x 256 tile of the current image
and up to 4,096 map points, writes a camera pose over AXI4-Lite, and receives
the 29 sums of the normal equations (21 Hessian terms, 6 gradient terms, the
residual energy and the point count) on a 64-bit result stream. Eight
identical lanes, each with a 16-row band of the tile in four SRAM banks and
512 points in two more, project, sample and accumulate one point every
ten cycles (POINT_INTERVAL). The block is implemented in ASAP7 at 1.0 GHz (release 1.0) and
at 1.1 GHz (release 1.1, the same RTL in the same slot) as two levels:
the lane (`pte_lane`, hardened once and placed eight times) and the top
(`pte_top`), with 48 SRAM macros in all.

![placed top level](runs/images/top_placed.png)

## Release 1.3: spare cells in the base of the 1.0 GHz block

Release 1.3 replaces release 1.2 for the 1.0 GHz block in revisions A and B.
Both levels now hold spare cells in their base layers, so that a logic fix
found after the base masks can be made in the metal layers alone: 31
clusters in the lane and 86 at the top, each of two inverters, two NAND2,
two NOR2, an AOI21, an OAI21, an XOR2, a buffer, two scan flops and a high
and a low tie cell, all RVT at x1 and x2 (see the floorplan chapter, Spare
cells). The gates' inputs are tied to the cluster's tie cells and their
outputs are open. The flops are clocked by the nearest ungated leaf and stand
outside the scan chains. The RTL, testbench, locked limits, outlines, pins
and pin order, macro places, lane placements, power grid, bump feed points
and release 1.2's clock margins are kept. Each level's placement and every
stage after it are new, and revision B is made again by its ECO on the new
revision A.

Release 1.3 is commit 8801a8b. One `make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=10 SIGNOFF_PARALLEL=1` from a clean clone of that commit, with
an empty `build/` and an empty `HOME` (runs 43 to 46, recorded in
`runs/release_1300.rst`), built both revisions to GDS, gave `SIGNOFF PASS`
on `pte_lane` and `pte_top` and `SIGNOFF OPEN` on `pte_lane_b` and
`pte_top_b`, and ended `23 passed, 0 failed` in 101 minutes, the spare check
of all four included. **Revision A is signed off at both levels. Revision B
is not signed off by sign-off: its only open items are the lane's frozen
check and 3% goal, which sign-off cannot judge on a lane that its ECO left
equal to revision A ('tool:' rows, see Open below), and the top's `levels`
check, which stays open with the lane's run.** Every other check of revision
B passed, and the project's own checks stand in for the open ones.

![spare cells of the top, marked green](runs/images/top_spares.png)

| Target | Required | Release 1.2 (A, B) | Release 1.3 revision A | Release 1.3 revision B | Run |
|---|---|---|---|---|---|
| core clock | 1.0 GHz at SS with OCV | lane +24.8 ps, top +26.2 ps; flat +24.44 ps | lane +31.2 ps, top +47.5 ps; flat +25.88 ps | lane +31.2 ps, top +47.4 ps; flat +25.88 ps | 43-46 |
| hold | 5 ps (A), 10 ps (B) of uncertainty | A: lane +16.9, top +19.4 ps; B: +11.9, +14.4 ps at FF | lane +17.0 ps, top +16.7 ps at FF; flat +16.74 ps | lane +12.0 ps, top +11.7 ps at FF; flat +11.74 ps | 43-46 |
| worst clock net at SS and FF | 100 ps (margin 95 ps) | top 76.3 ps SS, 63.2 ps FF | top 69.7 ps SS, 57.6 ps FF; lane 67.2, 52.6 ps | A's tree; same figures | 43-46 |
| clock pins at TT, spare flops included | 60 ps (margin 57 ps) | top 44.5 ps, gates 42.8 ps; lane 53.8 ps | top 45.2 ps, gates 37.4 ps; lane 53.9 ps, gates 45.0 ps | A's tree | 43-46 |
| top clock insertion at SS | | `clk` 653 ps, `axi_clk` 654 ps, skew 84 ps | `clk` 629 ps, `axi_clk` 642 ps, skew 80 ps, port skew 30.2 ps | A's tree | 44 |
| lane clock insertion at SS | | 215.0 ps, skew 47.7 ps | 216.8 ps, skew 35.0 ps | A's tree | 43 |
| spares | clusters within 20 um of every logic cell, at least 1% of cell area | none | lane 31 clusters, 1.11%, worst 18.12 um; top 86, 3.99%, worst 18.04 um | same spares, none moved or used | 43-46 |
| lane placed utilization | 53% | 52.4% | 53.0% (52.4% without spares) | | 43 |
| ECO size | at most 3% | lane 0.009%, top 0.036% | | lane 0 of 33,778 (B equals A), top 2 resized and 1 moved of 24,352 (0.012%), no spare | 45, 46 |
| SLVT share, hold buffers | 28%, 8% | lane 8.87%, 2.85%; top 0.12%, 4.41% | lane 8.70%, 2.95%; top 0.05%, 2.89% | lane 8.70%, 2.95%; top 0.05%, 2.89% | 43-46 |
| power, sign-off workload | | lane 39.85 mW, top 322.92 mW | lane 40.00 mW, top 324.24 mW | lane 40.00 mW, top 324.24 mW | 43-46 |
| static IR drop, top | 2.0% | 1.35% | 1.35% | | 44 |
| DRC | no marker | 0 | 0 on sign-off's draw | 0 on sign-off's draw and four further draws at each level: lane 95 of 196 windows, top 1,068 of 1,952 | 43-46 |

The lane's placed utilization is 53.0% with the spares and 52.4% without
them (release 1.2), against the specification's 53%. The spare check
(`flow/spares/spare_check.py`, `make spares-lane spares-top spares-lane-b
spares-top-b`) reads each routed DEF and fails on a missing or moved spare,
a cluster that is not full, an input not on its cluster's tie cells, a
connected output, a logic cell more than 20 um from a full cluster or a
spare area under 1%. Its test runs in CI on the placed lane, and the scan
and floorplan checks fail a spare flop whose output drives logic.
`make frozen-1200` holds both levels of both revisions to release 1.2's
die area and pins byte for byte and to its macros, lane placements and
power grid, and the 1.1 GHz grade, rebuilt with the new flow, gives
release 1.1's three DEFs by SHA-256.

A later logic fix starts from each revision's own routed database of
release 1.3 and takes its cells from the spares (see the record, Start of
a later metal fix). `make handoff` was run on the release run's databases: 36 files, 647 MB, and the manifest checks.

### Open in release 1.3

- `pte_lane_b` and `pte_top_b` end `SIGNOFF OPEN`, not `PASS`. Revision A's
  lane already meets revision B's targets, so the ECO changed none of its
  cells and B's DEF equals A's, and sign-off's frozen check then stops
  (`frozen.start is the final layout itself`) and its 3% goal has no
  figures. Both are 'tool:' rows of `signoff/pending`. The top's `levels`
  check takes only a lane run that says PASS, so it leaves `pte_top_b` open
  with it; every other check of both passed. The project's frozen geometry
  check, the spare check of B against A and the ECO report stand in.
- DRC is sampled: no draw checked the other 101 of the lane's windows or
  884 of the top's.
- The top's channels and the gap between lanes 5 and 6 hold no logic after
  placement and get no cluster; the spare check would fail a cell that
  later lands more than 20 um from one.
- Sign-off's electrical check still does not hold the clock trees' pins to
  the 100 ps clock limit; the layout metrics judge it (69.7 ps at SS on the
  top), and the `clock_net_slew_ps` row stays.
- Mutant survivors as listed in `signoff/pending`.

Release 1.2 stays buildable from its commit, 43b3de3, and `make release-1200`
builds it beside the current release.


## Release 1.2: the 1.0 GHz block with the top's clock tree corrected

Release 1.3 replaces release 1.2. Release 1.2 replaced release 1.0 for the
1.0 GHz block in revisions A and B.
It keeps release 1.0's RTL, testbench, locked limits and lane, and at the top
the outline, pins and pin order, lane placements, macros, power grid, bump
feed points and the placement before the clock tree. The top's `clk` and
`axi_clk` trees are built again: long trunk nets are buffered every 120 um,
clock drivers are sized for 70 ps at SS, a second time on the global routes,
leaves of more than 32 registers are split, and the scan enable nets are
repaired after the last timing repair (see the clocking chapter, Release 1.2
tree of the 1.0 GHz top). Revision B is made again by its ECO on the new
revision A.

Release 1.2 is commit 43b3de3. One `make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=10 SIGNOFF_PARALLEL=1` from a clean clone at commit 0f5ea10,
whose flow, constraints, RTL and testbench are those of 43b3de3, with an
empty `build/` and an empty `HOME` (runs 39 to 42, recorded in
`runs/release_1200.rst`), built both revisions to GDS and gave `SIGNOFF
PASS` on `pte_lane`, `pte_top`, `pte_lane_b` and `pte_top_b`, and ended `19
passed, 0 failed` in 107 minutes. **Release 1.2 is signed off at all four
levels, with every own check passing in one run.** Its seven DEFs equal
those of the first release run (runs 35 to 38), in which `pte_top_b`'s
sign-off ran out of memory beside the other top's and passed when run again
alone. Both lane DEFs equal release 1.0's, and the top's floorplan and
placed DEFs equal release 1.0's, by SHA-256. Run the release's sign-off one
step at a time (`SIGNOFF_PARALLEL=1`): two tops' sign-offs side by side
need more than the machine's 47 GB.

![routed top of release 1.2](runs/images/top_1200_routed.png)

| Target | Required | Release 1.0 (A, B) | Release 1.2 revision A | Release 1.2 revision B | Run |
|---|---|---|---|---|---|
| core clock | 1.0 GHz at SS with OCV | lane +24.8 ps, top +20.3 ps | lane +24.8 ps, top +26.2 ps; flat +24.44 ps | lane +24.8 ps, top +26.2 ps; flat +24.44 ps | 35-42 |
| hold | 5 ps (A), 10 ps (B) of uncertainty | A: lane +16.9, top +14.9 ps; B: +11.9, +9.9 ps at FF | lane +16.9 ps, top +19.4 ps at FF; flat +16.92 ps | lane +11.9 ps, top +14.4 ps at FF; flat +11.92 ps | 35-42 |
| worst clock net at SS and FF | 100 ps (margin 95 ps) | 102.5 ps at SS (a miss) | 76.3 ps SS, 63.2 ps FF | 76.3 ps SS, 63.2 ps FF | 36, 38, 40, 42 |
| clock pins at TT | 60 ps (margin 57 ps), registers and clock gates | registers 56.9 ps | registers 44.5 ps, gates 42.8 ps | registers 44.5 ps, gates 42.8 ps | 36, 38, 40, 42 |
| top clock insertion at SS | | `clk` 615 ps, `axi_clk` 623 ps mean, skew 64 ps | `clk` 653 ps, `axi_clk` 654 ps, skew 84 ps, port skew 22.6 ps | A's tree | 36, 40 |
| paths between clk and axi_clk | met | top +20.3 ps | flat +119.65 ps clk to axi_clk, +62.27 ps axi_clk to clk at SS | same | 36, 38, 40, 42 |
| ECO size | at most 3% | lane 0.012%, top 0.070% | | lane 3 of 33,267 (0.009%), top 9 of 24,722 (0.036%); hold class changed nothing | 37, 38, 41, 42 |
| SLVT share, hold buffers (top) | 28%, 8% | 0.07%, 3.90% | 0.12%, 4.41% | 0.12%, 4.41% | 36, 38, 40, 42 |
| static IR drop, top | 2.0% | 1.35% | 1.35% | | 36, 40 |
| DRC | no marker | 0 | 0 on sign-off's draw | 0 on sign-off's draw and four further draws, 1,090 of 1952 windows | 39-42 |

`make handoff` was run on the release run's databases: 36 files, 647 MB,
and the manifest checks (see the record).

### DRC draws of release 1.2

Sign-off's DRC checks a fifth of each die's windows, drawn by a seed. Four
further draws on revision B's top (`make drc-seeds` rules, seeds 101 to 104,
each `signoff run signoff/pte_top_b.toml --only drc --seed N` in a folder of
its own, on a clean build at commit 0f5ea10 whose DEFs equal the release
run's) found no marker; with sign-off's own draw they checked 1,090 of the
top's 1952 windows (`runs/release_1200.rst`, DRC draws). The lane's layouts
equal release 1.0's by SHA-256, so its draws of release 1.0 carry over
(93 of 196 windows with sign-off's own draw); they were not run again.

### Open in release 1.2

- DRC is sampled: no draw checked the other 862 of the top's windows
  or 103 of the lane's.
- Sign-off's electrical check does not hold the clock trees' pins to the
  100 ps clock limit; the layout metrics judge it in its place, and the
  item stays in `signoff/pending` (`clock_net_slew_ps`, see Tools), tried
  again with sign-off 1.6d.
- The leaf split found no leaf of more than 32 registers on this top, so it
  changed nothing here; it was tried on the 1.1 GHz grade's tree only.
- Release 1.0 stays buildable from its commit, 3a5eb6a, with its two clock
  nets at 102.5 and 102.4 ps (see Release 1.0, Open). Release 1.1 is
  unchanged: its three DEFs, rebuilt at commit 43b3de3, equal its release
  run's.

## Release 1.0

Release 1.0 is commit 3a5eb6a. One `make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=8` from a clean clone of that commit, with an empty `build/`
and an empty `HOME` (runs 20 to 23 of the Runs table in `runs/`, recorded in
`runs/release.rst`), built both levels of revision A from the RTL to GDS and
revision B by its ECO on them, and gave `SIGNOFF PASS pte_lane`, `SIGNOFF
PASS pte_top`, `SIGNOFF PASS pte_lane_b` and `SIGNOFF PASS pte_top_b`; every
own check of the project passed on those layouts (`19 passed, 0 failed`, 156 minutes on
15 cores). Both revisions are signed off at both levels.

- Revision A: the customer's limits (hold uncertainty 5 ps, data transition
  160 ps).
- Revision B: hold uncertainty 10 ps and data transition 120 ps, made by a
  scripted ECO on revision A's routed databases that resized 3 drivers in the lane and 10 at the top (no cell
  added; at most 0.07% of a level's instances, against 3%), with setup
  unchanged.

Sign-off's DRC checks a fifth of each die's windows, drawn by a seed. Four
further draws on each level of revision B's layout (`make drc-seeds
drc-windows`) found no marker; with sign-off's own draw, run again alone,
they checked 93 of the lane's 196 windows and 1,087 of the top's 1,952 (see
`runs/release.rst`, DRC draws).

### Hand-off views

`make handoff`, run on the release's databases, writes for each revision (A,
B) and level (`pte_lane`, `pte_top`) into `build/handoff/REVISION/LEVEL/`:

| File | Content |
|---|---|
| `LEVEL.gds` | the routed layout, the top's with the lane's merged in; the memories are empty cells of their names (black boxes) |
| `LEVEL.lef` | the abstract: outline, pins and obstructions |
| `LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib` | timing models at SS, TT and FF, written one corner at a time |
| `LEVEL.v` | the routed netlist |
| `LEVEL.spef` | the extraction of the routed layout |
| `LEVEL_func.sdc`, `LEVEL_shift.sdc` | the constraints of each mode, as plain files that source nothing |

and `build/handoff/MANIFEST.sha256` lists all 36 files with their
checksums. Nothing of it is committed. `doc/integration.rst` tells chip
integration how to use them.

### Open

- Mutants that no bench input reaches stay listed in `signoff/pending`
  (sign-off's bars are met at both levels of both revisions).
- The figures that rest on the SRAMs' typical-only timing model are
  estimates (see `doc/integration.rst`).
- DRC is sampled: no draw checked the other 103 of the lane's windows and
  865 of the top's.
- While both tops' sign-offs ran side by side in the release run, the
  machine's used memory reached 41 GB of 47 GB, with the DRC seed runs
  beside them (see `runs/release.rst`).
- Two trunk nets of the top's `clk` tree read 102.5 and 102.4 ps at SS on
  sign-off's extraction, over the 100 ps clock transition limit. Sign-off's
  electrical check holds the pins of a propagated tree to the data limit
  and passes them, and the layout metrics, which now judge the worst clock
  net, fail on them. Release 1.0's layouts stay as they are (see
  `runs/clock_net_check.rst`), and `make signoff` at its commit ends with
  `metrics-top` and `metrics-top-b` failed. Release 1.2 corrects the tree,
  so `signoff/pending` no longer lists the miss; it stays open for release
  1.0 here.

## Release 1.1: the 1.1 GHz grade

Release 1.1 is a faster grade of the same block for the same slot: `clk` at
0.909 ns (1.1 GHz) and `axi_clk` at 1.818 ns, built from release 1.0's RTL
into release 1.0's outline, pins, lane placements, power grid and bump
sites, under revision B's hold (10 ps) and transition (120 ps) limits. Its
cycle behaviour is release 1.0's, so an iteration on a full tile takes
5,209 cycles, 4,735 ns against the goal of 4,740 ns. The grade has its own
constraints (`constraints/*_1100_*.sdc`), design descriptions, sign-off
configurations (`signoff/pte_lane_1100.toml`, `signoff/pte_top_1100.toml`)
and settings (`flow/pte_lane/grade_1100.tcl`, `flow/pte_top/grade_1100.tcl`),
and is built in `build/lane_1100` and `build/top_1100`.

Release 1.1 is commit 03a8207. One `make signoff-1100
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12` from a clean clone at that commit,
with an empty `build/` and an empty `HOME` (runs 33 and 34, recorded in
`runs/release_1100.rst`), built release 1.0's revision A and both levels of
the grade to GDS, gave `SIGNOFF PASS pte_lane_1100` and `SIGNOFF PASS
pte_top_1100`, and passed all ten of the grade's own checks (`10 passed,
0 failed`, 109 minutes on 15 cores). **Release 1.1 is signed off.**
Release 1.0's revisions A and B, built in the same clone, came out byte
for byte equal to release 1.0. A first release run at commit d8d9123
(runs 31 and 32) had missed the 100 ps clock limit on one net of the top's
tree (107.9 ps at SS); commit ba06691 sizes the tree's drivers for 70 ps
on the flow's extraction, and the worst clock net now reads 90.4 ps. Later
commits change no design, constraint or flow file: only the run records
(`runs/`, with `runs/signoff.csv` renewed by that run's `--record`), the
documents, the top's picture, and `signoff/pending`, which no longer lists
the clock net.

![routed top of the grade](runs/images/top_1100_routed.png)

The changes from release 1.0 are in the implementation only: synthesis for
the shorter period, the lane's first placement repaired as release 1.0's,
the lane's minimum port delays taken from the top's measured arrivals, the
top's clock tree buffered every 120 um and its gated branches delayed ahead
of their gates, clock buffers sized for 70 ps, the top's west pins copied
from release 1.0, and a slew repair of the routed top on sign-off's timer.
`runs/grade_1100.rst` records the runs that decided them.

| Target | Required | Release 1.0 (revision B) | Release 1.1 | Run |
|---|---|---|---|---|
| core clock | 1.1 GHz at SS with OCV, 30 ps setup uncertainty | lane +24.8 ps, top +20.3 ps at 1.0 GHz | lane setup +20.0 ps, top +25.6 ps (sign-off); flat +12.34 ps | 33, 34 |
| paths between clk and axi_clk | met with 55 ps of uncertainty and 5% OCV | top +20.3 ps | +45.94 ps at SS (launch 810 ps, capture 723 ps of insertion); flat | 34 |
| hold | met at SS and FF with 10 ps of uncertainty | lane +11.9 ps, top +9.9 ps at FF | lane +11.9 ps, top +11.8 ps at FF; flat +11.80 ps | 33, 34 |
| max transition | data 120 ps; clock 100 ps; clock at registers 60 ps at TT | data 116.1 ps lane, 111.5 ps top; clock 102.5 ps at the top (miss); registers 53.8 ps lane, 56.9 ps top | data within 120 ps (sign-off's electrical checks pass; 109.6 ps lane, 102.9 ps top in the metrics); clock 69.4 ps lane, 90.4 ps top at SS; registers 51.2 ps lane, 59.989 ps top (0.011 ps to spare) | 33, 34 |
| iteration time | at most 4,740 ns, overhead at most 104 cycles | 5,209 ns | 4,735.0 ns, 5,209 cycles, overhead 89 | 34 |
| power, energy of the workload | recorded | lane 39.85 mW, 959 nJ; top 322.8 mW, 7,771 nJ | lane 42.47 mW, 930 nJ; top 344.5 mW, 7,546 nJ | 33, 34 |
| lane size | about 26,000 cells | 25,973 synthesized, 33,261 routed | 26,847 synthesized, 36,531 routed | 33 |
| top's own size | about 15,000 cells | 10,565 synthesized, 24,364 routed | 10,711 synthesized, 25,764 routed | 34 |
| all levels | about 223,000 cells | 218,254 logic cells | 225,392 logic cells | 34 |
| SLVT share | at most 28% per level | lane 8.87%, top 0.07% | lane 12.18%, top 11.69% | 33, 34 |
| hold buffers | under 8% of cell area | lane 2.85%, top 3.90% | lane 2.95%, top 2.87% | 33, 34 |
| lane utilization | 53% | 52.4% placed, 54.2% routed | 54.3% placed, 57.5% routed | 33 |
| channels between lanes | at most 12 um | 9.612 um | 9.612 um | 34 |
| outline, pins, lane placements, grid | release 1.0's | | sign-off's frozen check (ports, pins, pin order, outline) and the frozen geometry of macros, lanes and grid pass; bump feed points equal | 33, 34 |
| static IR drop | 1.0% lane, 2.0% top | lane 0.34%, top 1.35% | lane 0.35%, top 1.43% | 33, 34 |
| DRC | no marker | 0 | 0 on sign-off's draws; 0 on four further draws of each level (94 of 196 lane windows, 1,089 of 1,952 top windows checked in all) | 33, 34 |
| scan | 8 chains a lane, 4 at the top | 68 chains shift | 68 chains shift in simulation at the top ports | 34 |
| testbench and mutants | BENCH PASS, sign-off's bars | pass; lane 29/30 and 18/20, top 28/30 and 20/20 | pass at 0.909 ns; the same mutant figures | 33, 34 |
| equivalence | final netlists equal to the RTL | both levels | both levels, against release 1.0's RTL | 33, 34 |

### Hand-off views of the grade

`make handoff-1100` writes the grade's files as `make handoff` does for
release 1.0, into `build/handoff_1100/1100/lane/` and
`build/handoff_1100/1100/top/`, with `build/handoff_1100/MANIFEST.sha256`:
18 files, 328 MB, and `sha256sum -c` passed on the manifest. They were
written from a development build at commit 03a8207 whose routed DEFs equal
those of runs 33 and 34 (SHA-256, see `runs/release_1100.rst`). The
integration notes describe the grade (`doc/integration.rst`, 1.1 GHz
grade).

### DRC draws of the grade

Sign-off's DRC checks a fifth of each die's windows, drawn by a seed. Four
further draws on the grade's lane (`make drc-seeds-1100`, seeds 101 to 104,
on the lane of the release run, whose DEF it equals) found no marker, and
with sign-off's own draw they checked 94 of the lane's 196 windows. At the
top, sign-off's own draw of run 34 checked 391 of 1,952 windows with no
marker. The same four draws of the top, on the layout of run 34 (equal by
SHA-256), found no marker either, and with sign-off's own draw checked
1,089 of its 1,952 windows (`make drc-windows-1100`).

### Open in release 1.1

- The top's clock transition at its registers at TT reads 59.989 ps
  against sign-off's limit of 60 ps: it passes with 0.011 ps to spare. The
  flow sizes clock drivers on clock nets at SS (70 ps on its own
  extraction), not on register pins at TT, so it kept no margin to this
  limit. The pin is one of lane 1's 64 point data registers behind one
  clock gate, all driven by a single BUFx12; an OpenSTA probe on the same
  netlist and extraction reads 60.06 ps there, 0.06 ps over, and a clock
  gate's own clock pin, which sign-off does not count, at 63.4 ps
  (`runs/release_1100.rst`). The leaf split of release 1.2's clock tree stage
  (`split_register_leaves`, leaves of more than 32 registers) is the cure at
  the grade's next release; on the grade's saved tree it splits this leaf
  and 47 others (see `runs/release_1200.rst`).
- Sign-off's DRC, with its own and four further draws, checked 48% of the
  lane's windows and 56% of the top's; the rest were not checked.
- Mutant survivors and the estimates that rest on the SRAMs' typical-only
  model are as in release 1.0.

## RTL freeze

The RTL is frozen as of commit 5376638, the last change under `rtl/`. Any
later RTL change names the report, review finding or failing test that calls
for it. The floorplan is fixed with it:

| Item | Frozen value |
|---|---|
| lane outline | die 138.996 x 139.320 um, core 136.836 x 137.160 um |
| top outline | die 605.556 x 318.870 um (1.90:1), lanes in two rows of four |
| south pin order | fill, point, then result port, west to east, as tabled in the specification's Floorplan chapter (South pin order) |
| west pins | register slave, clocks, resets and scan, within the spine's height |

CI runs sign-off's coverage from the freeze on. The outlines are also goals in
`signoff/pte_lane.toml` and `signoff/pte_top.toml`.

## Targets and results

Measured figures come from the release run, runs 20 and 21 (revision A,
lane and top) and 22 and 23 (revision B), one `make signoff` at commit
3a5eb6a (see `runs/release.rst` and the Runs table in `runs/`). Revision B
keeps every target of A and tightens two, marked B.

| Target | Required | Revision A | Revision B | Run |
|---|---|---|---|---|
| core clock | 1.0 GHz at SS with OCV, 30 ps setup uncertainty | lane setup +24.8 ps, top +20.3 ps (sign-off); flat +20.24 ps | lane +24.8 ps, top +20.3 ps; flat +20.25 ps | 20-23 |
| hold | met at SS and FF with 5 ps of uncertainty (A), 10 ps (B) | lane +16.9 ps, top +14.9 ps at FF; flat +15.39 ps | lane +11.9 ps, top +9.9 ps at FF; flat +10.40 ps | 20-23 |
| max transition | data 160 ps (A), 120 ps (B); clock 100 ps | worst data 116.1 ps lane, 134.1 ps top; sign-off's electrical checks pass; two clock nets of the top at 102.5 ps at SS, a miss (see Open) | worst data 116.1 ps lane, 111.5 ps top; the same two clock nets | 20-23 |
| ECO size | at most 3% of a level's instances added, resized or moved | | lane 4 of 33,267 (0.012%), top 17 of 24,372 (0.070%) | 22, 23 |
| frozen in the ECO | clock tree, macros, pins, lane placements, power grid | | sign-off's frozen checks and the project's frozen geometry check pass | 22, 23 |
| iteration overhead | at most 104 cycles | 89 (5,209 cycles at POINT_INTERVAL 10) | same RTL | 21 |
| drain latency, lane register to result port | within 7 cycles | 6 | same RTL | top unit bench, 063dc17 |
| lane size | about 26,000 cells | 25,973 synthesized, 33,261 routed | 33,261 | 20, 22 |
| top's own size | about 15,000 cells | 10,565 synthesized, 24,364 routed | 24,364 | 21, 23 |
| all levels | about 223,000 placed cells | 218,254 logic cells by sign-off's count; 290,452 routed (8 x 33,261 + 24,364), taps and fill excluded | same | 20-23 |
| SLVT share | at most 28% per level | lane 8.87%, top 0.07% | lane 8.87%, top 0.07% | 20-23 |
| hold buffers | under 8% of cell area | lane 2.85%, top 3.90% | lane 2.85%, top 3.90% | 20-23 |
| lane utilization | 53% | 52.4% placed, 54.2% routed | A's placement | 20 |
| channels between lanes | at most 12 um | 9.612 um | A's placement | 21 |
| outline | about 2:1, frozen | 605.6 x 318.9 um (1.90), die area within the locked goal at both levels | A's outline | 20-23 |
| layers | lane M1-M6, top M1-M7, M8-M9 power | routed within them (sign-off's routing check) | same | 20-23 |
| south port nets | 120 ps (B) | 109.4 ps worst at SS (layout tool's reading) | within B's 120 ps data limit at sign-off | 21, 23 |
| static IR drop | 1.0% lane, 2.0% top | lane 0.34%, top 1.35% at the bump sites | lane 0.34%, top 1.35% | 20-23 |
| DRC | no marker | 0 on sign-off's draw of windows | 0 on sign-off's draw and on four further draws | 20-23 |
| scan | 8 chains a lane, 4 at the top | 68 chains at the top ports shift in simulation (`make scan-top`) | the same 68 chains on B's netlists (`make scan-top-b`) | 20-23 |
| testbench | self-checking, BENCH PASS | bench runs pass; coverage 100% of lines, 99.3% of branches | same | 20-23 |
| mutants | sign-off's bars | lane 29/30 and 18/20, top 28/30 and 20/20; survivors in `signoff/pending` | same | 20-23 |
| equivalence | final netlists equal to the RTL | both levels (scan_en at 0) | both levels | 20-23 |
| four-state simulation | no control output unknown after reset | 3,447 checks pass (`make fourstate`) | same RTL | 21 |

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | the specification (reStructuredText): interface, arithmetic, microarchitecture, clocking, floorplan, budgets, integration notes and the design review |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench and the project's own SRAM simulation models |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | generated test cases, unit benches, equivalence and flow tests |
| `constraints/` | SDC files by level and mode |
| `flow/` | the layout flow library and the per-level floorplan, power grid, placement, clock tree and ECO scripts |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs, a record of each run that decided something, and the layout pictures |

## Tools

The flow needs the tools listed in `tools/README.rst` (synthesis, layout,
simulation and equivalence) and the machine's `signoff` command, which is the
project's sign-off. The ASAP7 platform is read from `$FLOW_HOME`.

Sign-off's electrical check holds the pins of a propagated clock tree to the
data transition limit, not to the constraints' 100 ps clock limit, and its
clock check reads register clock pins only. The layout metrics stand in for
both (`clock_net_slew_ps_SS`, `_FF` and `clock_pin_slew_ps_TT`, see
`flow/metrics/README.rst`), and the item is listed in `signoff/pending` as
`clock_net_slew_ps`. It was tried again with sign-off 1.6d on release 1.0's
rebuilt top, whose two clock nets read 102.5 ps: its electrical check still
passes them (`runs/clock_net_check.rst`, Again with sign-off 1.6d).

## Use

The test command, which CI runs, is

    make ci

It runs sign-off's design and bench checks on both levels, sign-off's
mutants and coverage over every module, the lane's layout through placement,
the equivalence proof of the placed lane against the RTL, sign-off's early
checks on both levels and the floorplan check, the same early checks on
both levels of the 1.1 GHz grade (the grade's lane placed, its top
synthesized), and closes with a line `N passed, N failed` counting those
steps.

`make signoff` builds both levels from the RTL to GDS (`final-lane`,
`views-lane`, `final-top`) and revision B by its ECO on those routed
databases (`revb`), runs the sign-off command on all four configurations,
each lane before its top, and then the project's own checks on the routed
layouts: the bump feed points (`bumps-top`), scan shift through every chain
(`scan-lane`, `scan-top`, `scan-top-b`), the four-state run (`fourstate`),
flat timing across the hierarchy (`flat-timing`, `flat-timing-b`), the layout
metrics (`metrics-lane`, `metrics-top` and their `-b` forms), the frozen
geometry of revision B (`frozen-lane`, `frozen-top`) and the ECO reports
(`eco-report-lane`, `eco-report-top`). `make signoff-revb` runs revision B's
part alone on revision A's layouts as they stand. Independent steps run side by side (`SIGNOFF_PARALLEL`,
3) with pinned thread counts, each step's log goes to `build/signoff_steps/`
(`build/signoff_steps_b/` for B), and `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`. The tests of the own checks run them on damaged inputs
and see them fail (`test-scan-top`, which also covers the lanes' chains at
the top ports, `test-flat-timing`, `test-metrics`, `test-check-floorplan`,
`test-frozen`, `test-eco-report`, `test-handoff`, `test-drc-windows`), and `bumps-top` fails when
the committed feed points no longer match the grid. Other targets: `make
synth-lane synth-top place-lane place-top`, the equivalence proofs `make
equiv-lane equiv-top equiv-top-placed`, and the pictures `make images-lane
images-top`.

Revision B (hold uncertainty 10 ps, data transition 120 ps) is made by
`make revb` from revision A's routed databases: its constraints are
`eco/revb_constraints.patch` applied to a copy of `constraints/`, and its
scripts are `flow/pte_lane/revb.tcl` and `flow/pte_top/revb.tcl` (see
`flow/eco/README.rst`). `make handoff` collects the hand-off views of both
levels and both revisions from the routed layouts into
`build/handoff/REVISION/LEVEL/`: GDS (the top's with the lanes merged in),
LEF, Liberty at SS, TT and FF, the routed netlist, SPEF and one plain SDC per
mode, with `build/handoff/MANIFEST.sha256`. It rebuilds no layout stage and
fails, naming the files, when an input is missing. The integration notes
(`doc/integration.rst`) describe the files. `make -j 8 drc-seeds` runs sign-off's drc
alone on each level of revision B's layout under four further draws of
windows (`DRC_SEEDS`, each run in `build/signoff/drc_seeds/`), and `make
drc-windows` sums up each level's draws: markers, and the windows checked in
all.

The 1.1 GHz grade has targets of its own, each named as release 1.0's with
`-1100`. `make layout-1100` builds both levels of the grade to GDS in
`build/lane_1100` and `build/top_1100` (the top's slew repair on sign-off's
timer in `build/top_1100/slew`), and `make signoff-1100` builds release
1.0's revision A beside it, whose routed layouts are the start of the
grade's frozen checks, signs off `pte_lane_1100` and `pte_top_1100`, and
runs the grade's own checks: bump feed points, scan shift through all 68
chains, frozen geometry against release 1.0, flat timing at SS and FF with
the paths between the clocks, and the layout metrics. Its step logs go to
`build/signoff_steps_1100/`. `make handoff-1100`, `make -j 2 drc-seeds-1100`
with `make drc-windows-1100`, `make images-1100` and the early checks
`early-lane-1100` and `early-top-1100`, which CI runs, complete the set.

`build/` holds every generated file and is never committed.
