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

The design is **not signed off**. Both levels are placed at full size and
meet timing there. A trial of the lane's clock tree and routing (run 9 of
`runs/index.rst`) passes sign-off's slack, electrical and clock checks and
leaves one router violation between the stacked point memories. The top's
clock tree and routing and the full sign-off runs are the next steps, and
every open item is listed in `signoff/pending`.

## Targets and results

Measured figures come from the runs named in the last column (see
`runs/index.rst`; runs 7 and 8 at commit d782817). Placement figures use
ideal clocks and the SRAMs' typical-only timing view, so they are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| core clock | 1.0 GHz at SS with OCV | lane WNS +27.8 ps, top +54.9 ps after placement | 7, 8 |
| placed timing within 5% of the period | WNS >= -50 ps | met at both levels | 7, 8 |
| iteration overhead | at most 104 cycles | 89 (5,209 cycles at POINT_INTERVAL 10) | bench workload, 5376638 |
| drain latency, lane register to result port | within 7 cycles | 6 | top unit bench, 063dc17 |
| lane size | about 26,000 cells | 25,973 synthesized, 31,391 placed | 6, 7 |
| top's own size | about 15,000 cells | 10,565 synthesized, 20,082 placed | 8 |
| all levels, placed | about 223,000 cells | 271,210 (8 x 31,391 + 20,082), taps excluded | 7, 8 |
| SLVT share | at most 28% per level | lane 8.6%, top 0.3% placed | 7, 8 |
| lane utilization | 53% | 53.3% | 7 |
| channels between lanes | at most 12 um | 10.0 um | 8 |
| outline | about 2:1 | 605.1 x 317.8 um (1.90) | 8 |
| layers | lane M1-M6, top M1-M7, M8-M9 power | grids and pins within them; not routed | 7, 8 |
| hold, 5 ps uncertainty | met at SS and FF | lane trial route +8.2 ps at FF; top not measured (no clock tree) | 9 |
| max transition | 160 ps data, 100 ps clock | placed data nets clean; lane trial route 134 ps data, 68 ps clock | 7, 8, 9 |
| hold buffers | under 8% of cell area | not measured | |
| static IR drop | 1.0% lane, 2.0% top | not measured | |
| scan | 8 chains a lane, 4 at the top | 8 x 624-625 in the lane, shifted in simulation (`make scan-lane`); 4 at the top, not simulated | 7, 8 |
| testbench | self-checking, BENCH PASS | 11 runs pass; mutants 2 survivors, bars met | CI |
| equivalence | placed netlists equal to the RTL | lane and top proved (scan_en at 0) | 7, 8 |
| four-state simulation | no control output unknown after reset | 3,447 checks pass (`make fourstate`) | aed4d27 |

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
mutants over every module, the lane's layout through placement, the
equivalence proof of the placed lane against the RTL, sign-off's early checks
on both levels and the floorplan check, and closes with a line
`N passed, N failed` counting those steps. Other targets:
`make synth-lane synth-top place-lane place-top views-lane`, the equivalence
proofs `make equiv-lane equiv-top equiv-top-placed`, the lane's trial clock
tree and routing `make cts-lane grt-lane route-lane final-lane`, and
`make signoff` (every level, every check).

`build/` holds every generated file and is never committed.
