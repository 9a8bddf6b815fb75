kind = "block"
kit = "asap7"

# The 1.1 GHz grade of the top: release 1.0's RTL, outline, pins and lane placements, with
# revision B's hold and transition limits.

# twice the top's own estimate of 15,000 cells
cells = 30000

[timing]
max_slew_ns = 0.12

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["fill_*", "point_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# the top's share of the 3% drop, each lane has 1.0%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# full tile of 512 points a lane, less the issue time, leaves start, pose, pipeline and drain
[[goal]]
figure = "iteration_overhead_cycles"
value = "bench_iteration_cycles - 512 * bench_point_interval"
max = 104

# one iteration on a full tile in at most 4,740 ns, 9% under release 1.0's 5,209 ns
[[goal]]
figure = "iteration_ns"
value = "bench_iteration_cycles * period_clk_ns"
max = 4740

# the top outline of release 1.0, 605.556 x 318.870 um
[[goal]]
figure = "die_area_um2"
min = 193050
max = 193140
