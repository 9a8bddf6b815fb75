kind = "block"
kit = "asap7"

# The 1.1 GHz grade of the lane: release 1.0's RTL, outline and pins, with revision B's hold and
# transition limits.

# twice the lane estimate of 26,000 cells
cells = 52000

[timing]
max_slew_ns = 0.12

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

# the lane's share of the 3% drop, the top has 2.0%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0

# the lane outline of release 1.0, 138.996 x 139.320 um
[[goal]]
figure = "die_area_um2"
min = 19360
max = 19370
