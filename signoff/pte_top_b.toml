# Revision B: revision A's configuration with B's limits and constraints, on the ECO's layout.
include = ["signoff/pte_top_b.limits.toml", "signoff/pte_top.bumps.toml"]
design = "designs/pte_top.json"

# axi_clk is clk divided by two outside the block, with its rising edges on clk's
related_clocks = [["clk", "axi_clk"]]

[vars]
layout = "build/top_b"
start = "build/top"
lane = "build/lane_b"

[files]
synth = "build/synth/pte_top/pte_top.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["build/eco/constraints/pte_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/constraints/pte_top_shift.sdc"]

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
# the levels check finds the lane by its own run, which is revision B's
report = "build/signoff/pte_lane_b/report.json"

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
