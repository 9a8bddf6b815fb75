# Revision B: revision A's configuration with B's limits and constraints, on the ECO's layout.
include = "signoff/pte_lane_b.limits.toml"
design = "designs/pte_lane.json"

[vars]
layout = "build/lane_b"
start = "build/lane"

[files]
synth = "build/synth/pte_lane/pte_lane.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["build/eco/constraints/pte_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/constraints/pte_lane_shift.sdc"]

# the scan pins are wired from the top's west edge, not from spine registers
[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# every other pin is launched or captured by a register in the top's spine
[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into eight chains during placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane's reset arrives already synchronized from the top, whose synchronizers take the test_mode bypass, so no lane logic reads it; the pin stays in the lane's scan interface beside scan_en"

# the outline fixed at RTL freeze
[[goal]]
figure = "die_width_um"
min = 138.995
max = 138.997

[[goal]]
figure = "die_height_um"
min = 139.319
max = 139.321

# Revision B is an ECO on revision A's routed database, given by its DEF, because sign-off's reader
# cannot open the layout tool's newer database format. The positions of the macros and lanes and
# the power grid's shapes are compared by flow/eco/frozen_geometry.py.
[frozen]
start = "$start/6_final.def"
keep = ["ports", "clock_tree", "logic", "pins", "pin_order", "outline"]
reason = "the requirements freeze the clock tree, the macros, the pins and the power grid of revision A, and the logic stays equal to the unchanged RTL"

# at most 3% of revision A's instances added, resized or moved
[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3
