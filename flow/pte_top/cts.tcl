set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/pte_top/setup.tcl
foreach library {design checks reports scan clock repair regions restitch} {
  source $flow_dir/lib/$library.tcl
}

set timing_corners {SS FF}
restore_stage 3_place $::env(FLOW_SDC) $timing_corners
unset_dont_use [get_lib_cells $hold_cells]

# The platform's clock wire values are those of M2, far above the M6 and M7 that the tree is routed
# on (clock_layers), so the tree is estimated on those two.
set_wire_rc -clock -layers {M6 M7}

# clock tree
# The lanes' clock pins are sinks whose views carry the lane's own insertion delay, which the
# builder balances against the spine's registers. It leaves some leaves of this long tree up to
# 100 ps ahead of the rest, and those are delayed afterwards.
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end]
gather_clock_buffers clkbuf_* 10.0
join_regions
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {$clock_wire_length > 0} {
  repair_clock_nets -max_wire_length $clock_wire_length
  if {$resize_wire_buffers} {
    resize_wire_buffers $clock_buffers
  }
  join_regions
  detailed_placement
  estimate_parasitics -placement
}
if {$leaf_register_limit > 0} {
  foreach clock {clk axi_clk} {
    split_register_leaves $clock $leaf_register_limit
  }
  join_regions
  detailed_placement
  estimate_parasitics -placement
}
if {$balance_gates} {
  balance_gated_branches clk [lindex $clock_buffers 0] $leaf_window 8
}
balance_register_leaves clk [lindex $clock_buffers 0] $leaf_window 8 $::env(LANE_SLOW_LIB)
match_clock_latency axi_clk clk [lindex $clock_buffers 0]
balance_register_leaves axi_clk [lindex $clock_buffers 0] $leaf_window 4 $::env(LANE_SLOW_LIB)
restitch_by_leaf $build_dir/scan_chains.txt $build_dir/4_cts_scan_chains.txt
repair_clock_nets
buffer_bare_inputs BUFx2_ASAP7_75t_R
join_regions
detailed_placement

# The port budgets count from the mean arrival at the registers, which the constraints take from
# the tree once it is built.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# repair with the tree's latencies
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
repair_held_nets [list $scan_enable_port test_mode] $::env(FLOW_SDC) $slew_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_target
join_regions $region_reach
detailed_placement
repair_design -slew_margin $slew_margin
if {$repair_held_last} {
  repair_held_nets [list $scan_enable_port test_mode] $::env(FLOW_SDC) $slew_margin
}
if {$clock_slew_target > 0} {
  size_clock_drivers $clock_buffers $clock_slew_target $clock_sizing_rounds -placement $clock_split_strongest
}
join_regions
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_tree 4_cts

global_connect
check_supplies
report_stage 4_cts
save_stage 4_cts
