set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/pte_lane/setup.tcl
foreach library {design checks reports scan} {
  source $flow_dir/lib/$library.tcl
}

restore_stage 2_pdn $::env(FLOW_SDC)

# first placement, for the scan order
global_placement -density $place_density

stitch_scan_chains $scan_clocks $scan_edge scan_in scan_out $build_dir/scan_chains.txt
global_connect
check_constraints

# timing-driven placement of the stitched netlist
global_placement -density $place_density -timing_driven
report_stage 3_global_place

if {$spare_cells} {
  insert_spares $spare_reach $spare_share $build_dir/spares.txt
}

# repair and legalization
# A grade may repair the first placement against a looser data limit than its own, because the
# clock tree stage repairs every data net toward the limit again with the tree in place.
if {[info exists place_transition]} {
  set_max_transition $place_transition [current_design]
}
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
repair_design
detailed_placement
set_max_transition $data_transition [current_design]
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
report_stage 3_place
save_stage 3_place
