set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/pte_top/setup.tcl
foreach library {design checks reports scan} {
  source $flow_dir/lib/$library.tcl
}

restore_stage $::env(ECO_STAGE) $::env(FLOW_SDC)

# edits
source $::env(ECO_EDITS)

# legalization
detailed_placement
check_placement -verbose

global_connect
check_supplies
estimate_parasitics -placement
report_stage $::env(ECO_STAGE)_eco
save_stage $::env(ECO_STAGE)_eco
