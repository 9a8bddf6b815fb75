set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/pte_top/setup.tcl
foreach library {design checks reports scan regions} {
  source $flow_dir/lib/$library.tcl
}

restore_stage 2_pdn $::env(FLOW_SDC)

# first placement, for the scan order
global_placement -density $place_density

stitch_scan_chains $scan_clocks $scan_edge scan_in scan_out $build_dir/scan_chains.txt
global_connect
check_constraints

# timing-driven placement of the stitched netlist
global_placement -skip_initial_place -timing_driven -density $place_density
report_stage 3_global_place

if {$spare_cells} {
  insert_spares $spare_reach $spare_share $build_dir/spares.txt
}

# repair and legalization
estimate_parasitics -placement
repair_design
join_regions $region_reach
detailed_placement
estimate_parasitics -placement
report_stage 3_legalized
repair_timing -setup
repair_design
join_regions $region_reach
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
