# The 1.1 GHz grade of the lane: release 1.0's RTL and outline, built in a folder of its own.
include = "signoff/pte_lane_1100.limits.toml"
design = "designs/pte_lane_1100.json"

[vars]
layout = "build/lane_1100"
release = "build/lane"

[files]
synth = "build/synth/pte_lane_1100/pte_lane.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pte_lane_1100_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pte_lane_1100_shift.sdc"]

# the scan pins are wired from the top's west edge, not from spine registers
[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# every other pin is launched or captured by a register in the top's spine, whose earliest arrival
# the budgets chapter derives
[[timing.port]]
name = "*"
input_ns = [0.012, 0.3]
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

# The grade takes release 1.0's slot: the same ports, pin shapes, pin order and outline as release
# 1.0's routed lane, given by its DEF because sign-off's reader cannot open the layout tool's
# newer database format.
[frozen]
start = "$release/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade replaces release 1.0 in the same slot of the chip, so its ports, pins and outline are release 1.0's"
