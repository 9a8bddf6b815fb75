set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/pte_top/setup.tcl
foreach library {design checks reports scan clock repair regions} {
  source $flow_dir/lib/$library.tcl
}

set timing_corners {SS FF}
set ::clock_tree_built 1
restore_stage 4_cts $::env(FLOW_SDC) $timing_corners
unset_dont_use [get_lib_cells $hold_cells]
set_propagated_clock [all_clocks]

# global route
# M2 gives up more of its tracks than the upper layers, to leave the router room at the cells' pins.
file mkdir $build_dir/reports
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.25
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_grt_unrepaired

# repair on the global routes
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_held_nets [list $scan_enable_port test_mode] $::env(FLOW_SDC) $slew_margin
join_regions
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_target
repair_design -slew_margin $slew_margin
join_regions $region_reach
detailed_placement
repair_design -slew_margin $slew_margin
if {$clock_slew_target > 0} {
  size_clock_drivers $clock_buffers $clock_slew_target $clock_sizing_rounds -global_routing $clock_split_strongest
}
join_regions
detailed_placement
global_route -end_incremental

# The held nets and the clock drivers are repaired once more on the global routes, because
# legalization leaves the repairs above with estimates from placement, which read scan_en's longer
# nets short.
if {$repair_held_last} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_held_nets [list $scan_enable_port test_mode] $::env(FLOW_SDC) $slew_margin
  if {$clock_slew_target > 0} {
    size_clock_drivers $clock_buffers $clock_slew_target $clock_sizing_rounds -global_routing $clock_split_strongest
  }
  join_regions
  detailed_placement
  global_route -end_incremental
}

check_placement -verbose
estimate_parasitics -global_routing
report_clock_tree 5_1_grt

global_connect
check_supplies
report_stage 5_1_grt
save_stage 5_1_grt
