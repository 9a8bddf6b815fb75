set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/pte_lane/setup.tcl
foreach library {design checks reports scan} {
  source $flow_dir/lib/$library.tcl
}

restore_stage 3_place $::env(FLOW_SDC)

# clock tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# The port budgets count from the mean arrival at the registers, which the constraints take from
# the tree once it is built.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# repair with the tree's latencies
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
report_clock_skew -digits 1
report_clock_latency -digits 1

global_connect
check_supplies
report_stage 4_cts
save_stage 4_cts
