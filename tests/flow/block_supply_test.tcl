set flow_dir [file normalize flow]
source $flow_dir/pte_top/setup.tcl
foreach library {design checks reports} {
  source $flow_dir/lib/$library.tcl
}
read_lefs
read_db $build_dir/2_pdn.odb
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

incr cases
if {[catch {check_block_supplies} message]} {
  puts "top grid: the check fails it ($message)"
  incr failures
} else {
  puts "top grid: passes"
}

# an obstruction over one supply strap of the lane, as a fully blocked abstract has
set lane [$block findInst u_lane0]
set master [$lane getMaster]
set strap [lindex [[lindex [[$master findMTerm VDD] getMPins] 0] getGeometry] 0]
odb::dbBox_create $master [$strap getTechLayer] [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]
expect_failure strap_blocked {check_block_supplies}

[$lane findITerm VSS] disconnect
expect_failure lane_unsupplied {check_block_supplies}

puts "[expr {$cases - $failures}] passed, $failures failed"
exit [expr {$failures > 0}]
