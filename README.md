# Pose-tracking engine

The pose-tracking engine (PTE) is the photometric tracking block of an AR
headset's SLAM processor. It evaluates one Gauss-Newton step of direct
photometric tracking: the host loads a 121 x 256 tile of the current image
and up to 4,096 map points, writes a camera pose over AXI4-Lite, and receives
the 29 sums of the normal equations (21 Hessian terms, 6 gradient terms, the
residual energy and the point count) on a 64-bit result stream. Eight
identical lanes, each with a 16-row band of the tile in four SRAM banks and
512 points in two more, project, sample and accumulate one point every
ten cycles (POINT_INTERVAL). The block is implemented in ASAP7 at 1.0 GHz as two levels:
the lane (`pte_lane`, hardened once and placed eight times) and the top
(`pte_top`), with 48 SRAM macros in all.

![placed top level](runs/images/top_placed.png)

Revision A is signed off: one `make signoff` from a clean checkout at commit
f50c551 (runs 16 and 17 of the Runs table in `runs/`, recorded in
`runs/record.rst`) gave `SIGNOFF PASS pte_lane` and `SIGNOFF PASS pte_top`,
and every own check of the project passed on those layouts: scan shift
through all 68 chains, the four-state run, flat timing across both levels,
the bump feed points and the layout metrics (`9 passed, 0 failed`, 163
minutes on 15 cores). Sign-off's DRC checks a fifth of each die's windows.
The only open item, mutants that no input reaches, is listed in
`signoff/pending`.

Revision B (hold uncertainty 10 ps, data transition 120 ps) is signed off
too: its ECO on the databases of runs 16 and 17 resized 3 drivers in the
lane and 10 at the top (0.07% of the top's cells at most), and `make
signoff-revb` gave `SIGNOFF PASS pte_lane_b` and `SIGNOFF PASS pte_top_b`
with setup unchanged (+24.8 ps and +20.3 ps), hold +11.9 ps and +9.9 ps at
FF, and its frozen, flat timing, scan, metrics and ECO report steps passing
(`10 passed, 0 failed`, 135 minutes; runs 18 and 19, `runs/revision_b.rst`).
The two revisions have not yet been run as the one `make signoff` that now
builds and judges both; their two runs took 163 and 135 minutes one after
the other.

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

Measured figures come from the sign-off of record of revision A, runs 16
(lane) and 17 (top), one `make signoff` at commit f50c551 (see
`runs/record.rst` and the Runs table in `runs/`).

| Target | Required | Measured | Run |
|---|---|---|---|
| core clock | 1.0 GHz at SS with OCV | lane setup +24.8 ps, top +20.3 ps (sign-off); flat +20.2 ps | 16, 17 |
| hold, 5 ps uncertainty | met at SS and FF | lane +16.9 ps, top +14.9 ps at FF; flat +15.4 ps | 16, 17 |
| iteration overhead | at most 104 cycles | 89 (5,209 cycles at POINT_INTERVAL 10) | 17 |
| drain latency, lane register to result port | within 7 cycles | 6 | top unit bench, 063dc17 |
| lane size | about 26,000 cells | 25,973 synthesized, 33,261 routed | 16 |
| top's own size | about 15,000 cells | 10,565 synthesized, 24,364 routed | 17 |
| all levels | about 223,000 placed cells | 218,254 logic cells by sign-off's count; 290,452 routed (8 x 33,261 + 24,364), taps and fill excluded | 16, 17 |
| SLVT share | at most 28% per level | lane 8.87%, top 0.07% | 16, 17 |
| hold buffers | under 8% of cell area | lane 2.85% (7.93% in run 12), top 3.90% (6.0% in run 15) | 16, 17 |
| lane utilization | 53% | 52.4% placed, 54.2% routed | 16 |
| channels between lanes | at most 12 um | 9.612 um | 17 |
| outline | about 2:1, frozen | 605.6 x 318.9 um (1.90), die area within the locked goal at both levels | 16, 17 |
| layers | lane M1-M6, top M1-M7, M8-M9 power | routed within them (sign-off's routing check) | 16, 17 |
| max transition | 160 ps data, 100 ps clock | sign-off's electrical checks pass at both levels (worst data 116.1 ps in the lane, 134.1 ps at the top) | 16, 17 |
| revision B margins | hold 5 ps + flat gap under A, 120 ps data | 0 endpoints and 0 data nets at both levels in the layout tool's reading; sign-off's timer reads 12 data pins over 120 ps at the top, which the ECO repairs | 16, 17 |
| south port nets | 120 ps (revision B) | 109.4 ps worst at SS | 17 |
| static IR drop | 1.0% lane, 2.0% top | lane 0.34%, top 1.35% (VDD) and 1.27% (VSS) at the bump sites | 16, 17 |
| scan | 8 chains a lane, 4 at the top | 68 chains at the top ports shift in simulation (`make scan-top`) | 16, 17 |
| testbench | self-checking, BENCH PASS | bench runs pass; coverage 100% of lines, 99.3% of branches | 16, 17 |
| mutants | sign-off's bars | lane 29/30 and 18/20, top 28/30 and 20/20; survivors in `signoff/pending` | 16, 17 |
| equivalence | final netlists equal to the RTL | both levels (scan_en at 0) | 16, 17 |
| four-state simulation | no control output unknown after reset | 3,447 checks pass (`make fourstate`) | 16, 17 |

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

## Use

The test command, which CI runs, is

    make ci

It runs sign-off's design and bench checks on both levels, sign-off's
mutants and coverage over every module, the lane's layout through placement,
the equivalence proof of the placed lane against the RTL, sign-off's early
checks on both levels and the floorplan check, and closes with a line
`N passed, N failed` counting those steps.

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
`test-frozen`, `test-eco-report`, `test-handoff`), and `bumps-top` fails when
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
(`doc/integration.rst`) describe the files.

`build/` holds every generated file and is never committed.
