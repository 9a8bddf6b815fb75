set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/pte_lane/setup.tcl
foreach library {design checks reports scan clock repair restitch} {
  source $flow_dir/lib/$library.tcl
}

# Hold is repaired at the fast corner too, where the memories' inputs are tightest, to the target
# that setup.tcl derives.
set timing_corners {SS FF}
restore_stage 3_place $::env(FLOW_SDC) $timing_corners
unset_dont_use [get_lib_cells $hold_cells]

# The platform's clock wire values are those of M2, far above the M5 that the tree is routed on.
set_wire_rc -clock -layer M5

# The memories are taken off the clock before the tree is built, because the builder gives them a
# short branch of their own, about 150 ps ahead of the registers.
set macro_clock_pin clk
set memory_clocks [detach_macro_clocks]

# clock tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] -sink_clustering_enable
set_propagated_clock [all_clocks]
attach_macro_clocks $memory_clocks [lindex $clock_buffers end]
# The chains were stitched by location before the tree; they are taken again leaf by leaf, so that
# fewer links join two leaves and need hold padding.
restitch_by_leaf $build_dir/scan_chains.txt $build_dir/4_cts_scan_chains.txt
estimate_parasitics -placement
repair_clock_nets
buffer_bare_inputs BUFx2_ASAP7_75t_R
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
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_tree 4_cts

global_connect
check_supplies
report_stage 4_cts
save_stage 4_cts
