# The 1.1 GHz grade of the top: release 1.0's RTL, outline, pins, lane placements and bump sites,
# built in a folder of its own.
include = ["signoff/pte_top_1100.limits.toml", "signoff/pte_top.bumps.toml"]
design = "designs/pte_top_1100.json"

# axi_clk is clk divided by two outside the block, with its rising edges on clk's
related_clocks = [["clk", "axi_clk"]]

[vars]
# the routed top after its slew repair on sign-off's timer
layout = "build/top_1100/slew"
lane = "build/lane_1100"
release = "build/top"

[files]
synth = "build/synth/pte_top_1100/pte_top.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pte_top_1100_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pte_top_1100_shift.sdc"]

# the tester drives and reads the chains with 40% of the chain's clock period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# in shift mode the functional ports keep their functional budgets
[[timing.port]]
name = ["fill_*", "point_*"]
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "result_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "pte_lane"
lef = "$lane/pte_lane.lef"
gds = "$lane/final.gds"
lib = { slow = "$lane/pte_lane_slow.lib", typical = "$lane/pte_lane_typical.lib", fast = "$lane/pte_lane_fast.lib" }
# the lane of the grade is signed off under its own name
report = "build/signoff/pte_lane_1100/report.json"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and enters a two-flop synchronizer in its own clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode passes the raw reset pins around the synchronizers, and the tester holds them static while the chains shift"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops and stitched into four chains during placement, and the lanes' chains are stitched in their own layout"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "registers sit at word addresses, so address bits 1:0 are ignored, and every writable field lies in bits 15:0, so the upper halfword of the write data and its strobes reach no register"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rresp[1]"]
reason = "writes are answered OKAY (00) or SLVERR (10) and reads always OKAY, as the interface specification states"

# the outline fixed at RTL freeze
[[goal]]
figure = "die_width_um"
min = 605.555
max = 605.557

[[goal]]
figure = "die_height_um"
min = 318.869
max = 318.871

# The grade takes release 1.0's slot: the same ports, pin shapes, pin order and outline as release
# 1.0's routed top, given by its DEF because sign-off's reader cannot open the layout tool's newer
# database format. The lanes' placements and the bump feed points are compared by
# flow/eco/frozen_geometry.py.
[frozen]
start = "$release/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade replaces release 1.0 in the same slot of the chip, so its ports, pins and outline are release 1.0's"
