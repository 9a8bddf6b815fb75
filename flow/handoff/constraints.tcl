set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(HANDOFF_LEVEL)
if {$level ni {lane top}} {
  error "HANDOFF_LEVEL is $level, not lane or top"
}
source $flow_dir/pte_$level/setup.tcl
source $flow_dir/lib/design.tcl

foreach name {HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC} {
  if {![file isfile $::env($name)]} {
    error "$name: $::env($name) is missing"
  }
}

# routed netlist at the slow corner
read_lefs
read_libraries
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)

# The port delays are resolved against the built clock tree, so the written file refers them to
# a register clock pin and needs no helper procs.
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(HANDOFF_OUT)
puts [format "constraints of %s: %s written from %s, %d clocks" $design $::env(HANDOFF_OUT) \
  $::env(HANDOFF_SDC) [llength [all_clocks]]]
