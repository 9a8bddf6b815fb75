set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/pte_top/setup.tcl
foreach library {design checks reports scan clock routing} {
  source $flow_dir/lib/$library.tcl
}

set timing_corners {SS FF}
set ::clock_tree_built 1
restore_stage 5_1_grt $::env(FLOW_SDC) $timing_corners
unset_dont_use [get_lib_cells $hold_cells]
set_propagated_clock [all_clocks]

# detailed route
file mkdir $build_dir/reports
detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer $top_routing_layer -verbose 1
report_stage 5_2_route_unrepaired

# repair on extracted routes
# The layout tool's own repair on extracted routes, where it has one, comes as a hook from the
# tool settings. A last detailed route restores the router's patches, which extraction drops.
# Data nets are held to revision B's 120 ps during that repair, as the earlier stages' slew margin
# holds them, so that the delay cells it adds do not leave slow nets for the ECO.
set_max_transition $repair_transition [current_design]
if {[info exists ::env(ROUTE_REPAIR_HOOK)]} {
  source $::env(ROUTE_REPAIR_HOOK)
}
set_max_transition $data_transition [current_design]
detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer $top_routing_layer -verbose 1
report_routing 5_2_route $build_dir/reports/5_2_route_drc.rpt
save_stage 5_2_route

# fill
# Plain fillers only, because decap cells placed after routing can break spacing to the wires.
set filler_masters {}
foreach flavor {R L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $filler_masters
global_connect
check_placement -verbose
check_supplies
save_stage 6_final

# timing on extracted wires, after the final files are written, because the extraction drops
# the router's patches from the database
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_clock_tree 6_final
report_stage 6_final
