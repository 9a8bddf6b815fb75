set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/pte_top/setup.tcl
source $flow_dir/lib/design.tcl

# one corner a session
# With several corners loaded, every view would take the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set view [dict get {SS slow TT typical FF fast} $corner]
set block_libs [dict create $corner [list $::env(LANE_VIEW_LIB)]]
foreach file [list [stage_path 6_final odb] $build_dir/6_final.spef $::env(LANE_VIEW_LIB) $::env(HANDOFF_SDC)] {
  if {![file isfile $file]} {
    error "$file is missing"
  }
}

# view constraints
# The view is written without set_driving_cell, because the timing model folds a port's driver
# into every arc that starts or ends there.
set work_dir $::env(HANDOFF_WORK)
file mkdir $work_dir
set view_sdc $work_dir/pte_top_view_$view.sdc
set input [open $::env(HANDOFF_SDC)]
set kept [lsearch -all -inline -not -regexp [split [read $input] "\n"] {^\s*set_driving_cell\s}]
close $input
set output [open $view_sdc w]
puts $output [join $kept "\n"]
close $output

# routed top with the lanes' views of the same corner
read_libraries
read_db [stage_path 6_final odb]
set_layout_parasitics
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_constraints $view_sdc
set_propagated_clock [all_clocks]
puts [format "view %s of pte_top: WNS %.1f ps, worst hold slack %.1f ps" $view \
  [sta::worst_slack -max] [sta::worst_slack -min]]

set out_dir $::env(HANDOFF_OUT)
file mkdir $out_dir
write_timing_model -library_name pte_top_$view -cell_name pte_top $out_dir/pte_top_$view.lib
