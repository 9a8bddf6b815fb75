set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/pte_top/setup.tcl
source $flow_dir/lib/design.tcl

set database [stage_path 6_final odb]
if {![file isfile $database]} {
  error "$database is missing"
}
read_db $database
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
