set flow_dir [file normalize flow]
source $flow_dir/pte_lane/setup.tcl
foreach library {design checks reports scan} {
  source $flow_dir/lib/$library.tcl
}
set work $::env(TEST_DIR)
file mkdir $work

restore_stage 3_place $::env(FLOW_SDC)
set block [ord::get_db_block]
set failures 0
set cases 0

proc expect_failure {name script} {
  incr ::cases
  if {[catch {uplevel 1 $script} message]} {
    puts "$name: fails as it must ($message)"
  } else {
    puts "$name: not caught"
    incr ::failures
  }
}

# sound copy first
incr cases
if {[catch {check_constraints; check_macros; check_supplies} message]} {
  puts "placed lane: a check fails it ($message)"
  incr failures
} else {
  puts "placed lane: passes"
}

set sdc [open $work/unmatched.sdc w]
puts $sdc "create_clock -name clk -period 1000 \[get_ports clk\]"
puts $sdc "set_false_path -from \[get_ports no_such_port\]"
close $sdc
expect_failure unmatched_constraint {read_constraints $work/unmatched.sdc}
read_constraints $::env(FLOW_SDC)

unset_output_delay -clock clk [get_ports {dr_data[0]}]
expect_failure unconstrained_endpoint {check_constraints}

# an endpoint bounded by set_max_delay alone passes, as at sign-off
incr cases
set_max_delay 700 -to [get_ports {dr_data[0]}]
if {[catch {check_constraints} message]} {
  puts "bounded_endpoint: fails the check ($message)"
  incr failures
} else {
  puts "bounded_endpoint: passes"
}
read_constraints $::env(FLOW_SDC)

create_clock -name second -period 2000 -add [get_ports clk]
expect_failure multiple_clock {check_constraints}
read_constraints $::env(FLOW_SDC)

set macros [block_macros]
set first [lindex $macros 0]
set second [lindex $macros 1]
set origin [$first getLocation]
$first setPlacementStatus PLACED
$first setLocation {*}[$second getLocation]
expect_failure macro_overlap {check_macros}
$first setLocation {*}$origin
$first setPlacementStatus FIRM

set cell [lindex [get_cells -hierarchical *] 100]
set inst [sta::sta_to_db_inst $cell]
[$inst findITerm VDD] disconnect
expect_failure unconnected_supply {check_supplies}

puts "[expr {$cases - $failures}] passed, $failures failed"
exit [expr {$failures > 0}]
