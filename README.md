# Pose-tracking engine

The pose-tracking engine (PTE) is the photometric tracking block of an AR
headset's SLAM processor. It evaluates one Gauss-Newton step of direct
photometric tracking: the host loads a 121 x 256 tile of the current image
and up to 4,096 map points, writes a camera pose over AXI4-Lite, and receives
the 29 sums of the normal equations (21 Hessian terms, 6 gradient terms, the
residual energy and the point count) on a 64-bit result stream. Eight
identical lanes, each with a 16-row band of the tile in four SRAM banks and
512 points in two more, project, sample and accumulate one point every
ten cycles (POINT_INTERVAL). The block is implemented in ASAP7 as two levels,
the lane (`pte_lane`, hardened once and placed eight times) and the top
(`pte_top`), with 48 SRAM macros in all: at 1.0 GHz in revisions A and B,
and at 1.1 GHz as a faster grade for the same slot.

![routed top](runs/images/top_routed.png)

## Release 1.4

Release 1.4 is the current release of the 1.0 GHz block (revisions A and B)
and of the 1.1 GHz grade. Its RTL writes an even fill beat whose odd partner
never comes, refuses a START that meets the core reset or cancels it, and
closes every port from the first cycle of its domain's reset (see the
specification's Interface chapter, Fill and point transfers and Resets).
Every level is laid out again from that RTL into the frozen outlines, pins
and pin order, macro places, lane placements, power grid and bump feed
points, with the spare cells of release 1.3. Revision B is made again by its
ECO on the new revision A, and the grade keeps its own constraints and
settings. The record is `runs/release_1400.rst`.

Release 1.4 is commit 0dc9755. Its layouts and sign-off come from
three runs, each in a clean clone with an empty `build/` and an empty
`HOME`, on the machine's 15 cores with sign-off 1.6d:

- `make signoff SIGNOFF_FLAGS=--record` at commit 7f5e445 (runs 47 and 48)
  built both revisions and gave `SIGNOFF PASS` on `pte_lane` and `pte_top`,
  with every own check of revision A passing. Its `pte_lane_b` failed
  sign-off's electrical check (two pins at 123.1 ps against 120 ps), and the
  run was stopped.
- `make signoff-revb SIGNOFF_FLAGS=--record` at commit 0dc9755 (runs 49 and
  50), whose lane ECO starts its slew targets at 92% of the limit, built
  revision A again, byte for byte equal to runs 47 and 48, and revision B by
  its ECO, and gave `SIGNOFF PASS` on `pte_lane_b` and `pte_top_b` and ended `12 passed,
  0 failed`.
- `make signoff-1100 SIGNOFF_FLAGS=--record` at commit 7f5e445 (runs 51 and
  52) gave `SIGNOFF PASS` on `pte_lane_1100` and `pte_top_1100` and ended
  `10 passed, 0 failed`.

**Release 1.4 is signed off at all four levels of the 1.0 GHz block and at
both levels of the grade, with every own check passing.** Revision A and the
grade were signed off at commit 7f5e445, whose layouts equal those of
0dc9755 by SHA-256. Between the two only the partial test's fill counts and
revision B's lane ECO changed, and the top's mutants and coverage were run
again on the changed bench and passed. The figures are in
`runs/signoff.csv`, renewed by `--record` in the three runs.

### 1.0 GHz block

| Target | Required | Revision A | Revision B | Run |
|---|---|---|---|---|
| core clock | 1.0 GHz at SS with OCV, 30 ps setup uncertainty | lane +31.1 ps, top +18.4 ps; flat +17.94 ps | lane +31.1 ps, top +18.4 ps; flat +17.94 ps | 47-50 |
| hold | met at SS and FF, 5 ps (A) and 10 ps (B) of uncertainty | lane +16.9 ps, top +18.5 ps at FF; flat +16.86 ps | lane +11.9 ps, top +13.5 ps at FF; flat +11.86 ps | 47-50 |
| data transition | 160 ps (A), 120 ps (B) | sign-off's electrical checks pass | sign-off's electrical checks pass | 47-50 |
| worst clock net at SS and FF | 100 ps (margin 95 ps) | top 75.2 ps SS, 58.5 ps FF; lane 73.2, 51.7 ps | A's tree, the same figures | 47-50 |
| clock pins at TT | 60 ps (margin 57 ps) | top 48.2 ps, lane 53.8 ps | A's tree | 47, 48 |
| clock insertion at SS | | top `clk` 664 ps, `axi_clk` 704 ps, skew 86 ps, port skew 22.4 ps; lane 218.5 ps, skew 22.8 ps | A's tree | 47, 48 |
| ECO size | at most 3% of a level's instances | | lane 13 resized (4 of them moved) of 34,218 (sign-off 0.050%), top 1 resized of 26,399 (0.004%) | 49, 50 |
| frozen in the ECO | clock tree, macros, pins, lane placements, power grid | | sign-off's frozen checks pass at both levels; the frozen geometry check passes | 49, 50 |
| spares | clusters within 20 um of every logic cell, at least 1% of cell area | lane 33 clusters, 1.16%, worst 17.82 um; top 86, 3.86%, worst 17.87 um | same spares, none moved or used | 47-50 |
| iteration | overhead at most 104 cycles, drain latency within 7 | 5,209 cycles on a full tile (overhead 89) | same RTL | 47, 48 |
| lane size | about 26,000 cells | 25,861 synthesized, 34,212 routed | | 47 |
| top's own size | about 15,000 cells | 10,865 synthesized, 26,391 routed | | 48 |
| all levels | about 223,000 cells | 217,658 logic cells | | 48 |
| lane utilization | 53% | 53.65% placed, 55.62% routed | A's placement | 47 |
| channels between lanes | at most 12 um | 9.612 um | A's placement | 48 |
| SLVT share, hold buffers | 28%, 8% of cell area | lane 9.64%, 2.64%; top 0.11%, 5.08% | lane 9.64%, 2.64%; top 0.11%, 5.08% | 47-50 |
| power, sign-off workload | recorded | lane 40.15 mW, top 325.62 mW | lane 40.15 mW, top 325.62 mW | 47-50 |
| static IR drop | 1.0% lane, 2.0% top | lane 0.31%, top 1.36% | | 47, 48 |
| DRC | no marker | 0 on sign-off's draw of windows | 0 on sign-off's draw | 47-50 |
| scan | 8 chains a lane, 4 at the top | 68 chains shift at the top ports | the same chains on B's netlists | 47-50 |
| testbench, coverage, mutants | BENCH PASS, sign-off's bars | 12 runs pass; 100% of lines, 99.3% of branches; lane 29/30 and 15/20, top 28/30 and 19/20 | same | 47-50 |
| equivalence | final netlists equal to the RTL | both levels | both levels | 47-50 |

### 1.1 GHz grade

The grade runs `clk` at 0.909 ns and `axi_clk` at 1.818 ns under revision
B's hold (10 ps) and transition (120 ps) limits, with its own constraints
(`constraints/*_1100_*.sdc`), design descriptions, sign-off configurations
(`signoff/pte_lane_1100.toml`, `signoff/pte_top_1100.toml`) and settings
(`flow/pte_lane/grade_1100.tcl`, `flow/pte_top/grade_1100.tcl`). Its top
is repaired for slew on sign-off's timer after routing (`build/top_1100/slew`).

| Target | Required | Grade | Run |
|---|---|---|---|
| core clock | 1.1 GHz at SS with OCV, 30 ps setup uncertainty | lane +24.2 ps, top +4.3 ps; flat +4.68 ps | 51, 52 |
| hold | met at SS and FF with 10 ps of uncertainty | lane +4.7 ps, top +11.3 ps at FF; flat +11.34 ps | 51, 52 |
| data transition | 120 ps | sign-off's electrical checks pass | 51, 52 |
| worst clock net at SS and FF | 100 ps | top 97.2 ps SS, 71.8 ps FF; lane 74.2, 55.6 ps | 51, 52 |
| clock pins at TT | 60 ps (sign-off's clocks check) | lane 59.0 ps, top 51.7 ps | 51, 52 |
| iteration time | at most 4,740 ns, overhead at most 104 cycles | 5,209 cycles, 4,735 ns | 51, 52 |
| lane size, top's own size | about 26,000 and 15,000 cells | lane 27,227 synthesized, 35,927 routed; top 10,738 synthesized, 26,621 routed | 51, 52 |
| all levels | about 223,000 cells | 228,459 logic cells | 52 |
| SLVT share, hold buffers | 28%, 8% of cell area | lane 13.67%, 2.49%; top 10.93%, 4.07% | 51, 52 |
| lane utilization | 53% | 54.39% placed, 57.81% routed | 51 |
| power, sign-off workload | recorded | lane 42.53 mW, top 345.12 mW | 51, 52 |
| static IR drop | 1.0% lane, 2.0% top | lane 0.38%, top 1.44% | 51, 52 |
| outline, pins, lane placements, grid | revision A's | sign-off's frozen checks and the frozen geometry check pass | 51, 52 |
| DRC | no marker | 0 on sign-off's draw of windows | 51, 52 |
| scan, testbench, mutants, equivalence | as for the 1.0 GHz block | 68 chains shift; bench, coverage and mutant bars pass; both levels equivalent | 51, 52 |

### Open in release 1.4

- The margins are thinner than release 1.3's on the old RTL. At 1.0 GHz the
  top's setup reads +18.4 ps (+47.5 ps in release 1.3). In the grade the
  lane's hold reads +4.7 ps at FF, its register clock pins 59.0 ps at TT
  against 60 ps, the top's setup +4.3 ps, and the top's worst clock net
  97.2 ps at SS against 100 ps.
- DRC is sampled: sign-off's own draw checks a fifth of each die's windows,
  and no further draw was run on release 1.4's layouts.
- Sign-off's electrical check still holds the clock trees' pins to the data
  limit, so the layout metrics judge the 100 ps clock limit and the
  `clock_net_slew_ps` row stays. Sign-off is still 1.6d, so the row was not
  tried again.
- Mutants that sign-off's bars allow survive. At the top: an SRAM enable
  stuck at 1 in lane 1's point store, whose extra reads are unused, and bit 0
  of the constant in the perspective unit's Newton step, which no input
  reaches. In the lanes' draws: bit 4 of `tilt_p` in the Jacobian's rounding
  add, which cannot reach bits 12 and up of the sum, the issue unit's phase
  term in `active`, seen only if a point count changed during a run,
  `stage[9]` stuck at 0 for the perspective unit's `scaled_low`, and three
  mutants of the receiver's pairing, none of which changes a bank word:
  `!fill_odd` stuck at 1 in `even_waiting` (a pair already written is
  written again unchanged) and in `bank_merge` (no odd beat comes in the
  cycle after another kind of beat), and `bc_valid` stuck at 1 in
  `other_beat` (`bc_kind` holds fill from an even beat until the next beat of
  another kind). These reasons come from reading the RTL, not from a proof.
- The testbench does not take a fill beat in the cycle in which FILL_RESTART
  reaches the core, and does not check that a clear or a restart closes the
  ports for exactly three cycles (a simulation outside the bench measured
  it). After a reset in the START sweep across `rst_n` no points are held,
  so the iterations that run there return zero words. The reference model's
  own `check` command reads one tile per iteration and cannot check the
  partial case, whose expectations the generator checks instead.
- `make handoff`, `make frozen-1200` and further DRC draws were not run on
  release 1.4.

### Since release 1.4

The RTL and the layouts are release 1.4's. The bench's `edges` case has an
eighth iteration, the first pose again with a Huber threshold of 4.0, and in
every lane two more points whose residuals exceed 640 intensity levels (a
sample of 1023 on the bright stripe against a reference of at most 382, and
of 0 on the dark stripe against one of at least 641). Their Huber weights
keep a division trial of 2^13 or more, which sets bit 13 of the divider's
remainder (`pte_residual`): on a cycle's first bit in iteration 8, and on
its second bit in iteration 1. The generator fails when a point misses
either target, and it prints for every iteration of every case how many
weights keep such a trial. At the commit that added them:

- sign-off's bench, mutants and coverage checks of `pte_top` and its bench
  check of `pte_lane` pass (the `make ci` steps `bench-top`, `bench-lane`,
  `mutants-top`, `coverage-top`), and so do its mutants check of `pte_lane`
  and its bench checks of `pte_lane_1100` and `pte_top_1100`, each run with
  `--only` and its own `--out`; the mutant survivors are release 1.4's, as
  listed above;
- a copy of the RTL whose `remainder_high` keeps `trial_high[12:0]` fails
  the `edges` run in iteration 8, word 0, and a copy whose `remainder_low`
  keeps `trial_low[12:0]` fails the `workload` run in iteration 1;
- the generator, with the threshold of the eighth iteration set to 10.0,
  stops on the 16 missed first-bit targets.

The release's sign-off runs (47 to 52) ran the earlier `edges` case.

## Earlier releases

Each earlier release stays buildable from its commit, and its record gives
its runs and figures.

| Release | Content | Commit | Record |
|---|---|---|---|
| 1.0 | the 1.0 GHz block, revisions A and B; two clock nets of the top at 102.5 ps, over the 100 ps limit | 3a5eb6a | `runs/release.rst` |
| 1.1 | the 1.1 GHz grade from release 1.0's RTL | 03a8207 | `runs/release_1100.rst` |
| 1.2 | the 1.0 GHz block with the top's clock tree built again | 43b3de3 | `runs/release_1200.rst` |
| 1.3 | spare cells in both levels of the 1.0 GHz block; revision B open on sign-off's frozen check of an unchanged lane | 8801a8b | `runs/release_1300.rst` |

Releases 1.0 to 1.3 carry the RTL before commit c1cac8f, which loses an
even fill beat whose partner never comes and can lose a START that meets
either reset. `make release-1200` builds release 1.2 beside the current
tree, and `make frozen-1200` holds both levels of both revisions to its die
area and pins.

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

The 1.1 GHz grade has targets of its own, each named as the 1.0 GHz block's with
`-1100`. `make layout-1100` builds both levels of the grade to GDS in
`build/lane_1100` and `build/top_1100` (the top's slew repair on sign-off's
timer in `build/top_1100/slew`), and `make signoff-1100` builds revision A
beside it, whose routed layouts are the start of the
grade's frozen checks, signs off `pte_lane_1100` and `pte_top_1100`, and
runs the grade's own checks: bump feed points, scan shift through all 68
chains, frozen geometry against revision A, flat timing at SS and FF with
the paths between the clocks, and the layout metrics. Its step logs go to
`build/signoff_steps_1100/`. `make handoff-1100`, `make -j 2 drc-seeds-1100`
with `make drc-windows-1100`, `make images-1100` and the early checks
`early-lane-1100` and `early-top-1100`, which CI runs, complete the set.

`build/` holds every generated file and is never committed.

### Hand-off views

`make handoff` writes for each revision (A, B) and level (`pte_lane`, `pte_top`) into `build/handoff/REVISION/LEVEL/`:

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
