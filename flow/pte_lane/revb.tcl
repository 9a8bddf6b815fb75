set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/pte_lane/setup.tcl
foreach library {design checks reports clock routing eco} {
  source $flow_dir/lib/$library.tcl
}

# revision A's routed lane under revision B's constraints
set timing_corners {SS FF}
set ::clock_tree_built 1
read_corner_libraries $timing_corners
read_db $::env(ECO_START)
read_constraints $::env(FLOW_SDC)
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_cells]
set_layout_parasitics
set_layout_layers
set_propagated_clock [all_clocks]
set start [record_instances]
if {$spare_cells} {
  file copy -force [file join [file dirname $::env(ECO_START)] spares.txt] $build_dir/spares.txt
}
set classes [dict create]

# Hold is repaired to the flat-to-block gap and the allowance for sign-off's extraction, without
# B's extra uncertainty, because B's constraints hold it.
set eco_hold_target [expr {$hold_gap + $hold_extraction}]
# The extraction is read back as a file, because only that annotates both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/revb_start.spef
read_spef $build_dir/revb_start.spef
set hold_misses [report_limits "revision A" $eco_hold_target]
freeze_clock_network

# repairs
remove_fillers
global_route -start_incremental
# Slew misses come as sign-off's timer reads them (ECO_SLEW_TARGETS, one file a round), and then as
# this tool reads them.
set before [record_instances]
repair_slew_targets [read_slew_targets $::env(ECO_SLEW_TARGETS)] BUFx6f_ASAP7_75t_R
repair_design
set classes [classify $classes $before slew]
# Hold repair runs only where an endpoint misses the target, pads only the endpoints that miss, and
# finds revision A's cells locked. By default it also pads endpoints that meet the target and moves
# and resizes A's cells to make room, which under 20 ps of hold uncertainty changed 4.7% of the
# lane's instances.
if {$hold_misses > 0} {
  set before [record_instances]
  set held [lock_unchanged $start]
  repair_timing -hold -hold_margin $eco_hold_target -hold_missed_only
  unlock $held
  set classes [classify $classes $before hold]
}
legalize_changed $start
global_route -end_incremental

# routing of the touched nets
file mkdir $build_dir/reports
detailed_route -output_drc $build_dir/reports/revb_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer $top_routing_layer -verbose 1
report_routing revb $build_dir/reports/revb_drc.rpt

# fill
set filler_masters {}
foreach flavor {R L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $filler_masters
global_connect
check_placement -verbose
check_supplies
write_changes $build_dir/eco_changes.txt $start $classes
save_stage 6_final

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_limits "revision B" $eco_hold_target
report_clock_tree 6_final
report_stage 6_final
