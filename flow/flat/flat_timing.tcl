set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/pte_lane/setup.tcl
source $flow_dir/lib/design.tcl

set corner $::env(FLAT_CORNER)
set scope $::env(FLAT_SCOPE)
set report_dir $::env(FLAT_REPORTS)
set lane_count 8

proc figure {name value} {
  global corner scope
  if {$scope eq "lane"} {
    set name lane_alone_$name
  }
  puts "flat $corner $name $value"
}

# two decimals, without a minus on zero
proc picoseconds {value} {
  set text [format %.2f $value]
  if {$text eq "-0.00"} {
    set text 0.00
  }
  return $text
}

proc need_file {path} {
  if {$path eq "" || ![file isfile $path]} {
    error "input file '$path' is missing"
  }
  return $path
}

proc report_paths {file args} {
  global report_dir
  report_checks {*}$args -format full_clock_expanded -fields {slew cap fanout} -digits 2 > $report_dir/$file
}

# black boxes link without error, so every leaf must have a library cell
proc check_link {} {
  set iterator [sta::leaf_instance_iterator]
  set missing {}
  while {[$iterator has_next]} {
    set instance [$iterator next]
    if {[$instance liberty_cell] eq "NULL"} {
      lappend missing "[get_full_name $instance] ([get_name [$instance cell]])"
    }
  }
  $iterator finish
  foreach name [lrange $missing 0 19] {
    puts "no library cell: $name"
  }
  if {[llength $missing] > 0} {
    error "leaf instances without a library cell: [llength $missing]"
  }
}

proc load_count {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} {
      continue
    }
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

# A driver without parasitics is allowed only where nothing loads its net, as on a full adder's
# unused carry output or an input port that the netlist leaves unconnected.
proc check_annotation {} {
  global report_dir
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set file [open $report_dir/annotation.rpt w]
  puts -nonewline $file $text
  close $file
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "the annotation report has no driver counts"
  }

  set loaded {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set port [get_ports -quiet $name]
      if {[llength $port] == 1} {
        set pin [sta::get_port_pin $port]
      }
    }
    if {[llength $pin] != 1 || [load_count $pin] > 0} {
      lappend loaded $name
    }
  }
  figure unannotated_drivers $unannotated
  figure partially_annotated_drivers $partial
  figure unannotated_loaded_drivers [llength $loaded]
  foreach name [lrange $loaded 0 19] {
    puts "unannotated driver with loads: $name"
  }
  if {[llength $loaded] > 0 || $partial > 0} {
    error "parasitic annotation is incomplete"
  }
}

# the worst path between two sets of registers, or nothing when none is timed
proc worst_between {side from to} {
  if {[llength $from] == 0 || [llength $to] == 0} {
    return ""
  }
  set paths [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return ""
  }
  return [lindex $paths 0]
}

proc slack_of {path} {
  return [sta::time_sta_ui [$path slack]]
}

# inputs
set inputs [dict create lane_netlist [need_file $::env(LANE_NETLIST)] lane_spef [need_file $::env(LANE_SPEF)] \
  sdc [need_file $::env(LANE_SDC)]]
if {$scope eq "top"} {
  dict set inputs top_netlist [need_file $::env(TOP_NETLIST)]
  dict set inputs top_spef [need_file $::env(TOP_SPEF)]
  dict set inputs sdc [need_file $::env(TOP_SDC)]
  dict set inputs lane_result [need_file $::env(FLAT_LANE_RESULT)]
} elseif {$scope ne "lane"} {
  error "FLAT_SCOPE is '$scope', not lane or top"
}
file mkdir $report_dir

# netlists
read_libraries
read_verilog [dict get $inputs lane_netlist]
if {$scope eq "top"} {
  read_verilog [dict get $inputs top_netlist]
  link_design pte_top
} else {
  link_design pte_lane
}
check_link

set lane_names {}
if {$scope eq "top"} {
  set lanes [get_cells -filter "ref_name == pte_lane"]
  if {[llength $lanes] != $lane_count} {
    error "the top holds [llength $lanes] instances of pte_lane, not $lane_count"
  }
  set lane_names [lmap lane $lanes { get_full_name $lane }]
  puts "lanes: $lane_names"
}

# parasitics
proc read_parasitics {} {
  global scope inputs lane_names
  if {$scope eq "top"} {
    read_spef [dict get $inputs top_spef]
    foreach lane $lane_names {
      read_spef -path $lane [dict get $inputs lane_spef]
    }
  } else {
    read_spef [dict get $inputs lane_spef]
  }
}
read_parasitics

# constraints
# The port budgets are taken from the mean clock arrival at the top's own registers, as in the
# top's block timing, so the lanes' clock inputs are cut while the constraints are read.
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set lane_clock_pins {}
foreach lane $lane_names {
  set pins [get_pins -quiet -of_objects [get_nets -quiet $lane/clk]]
  if {[llength $pins] == 0} {
    error "no clock net inside $lane"
  }
  lappend lane_clock_pins {*}$pins
}
if {[llength $lane_clock_pins] > 0} {
  set_disable_timing $lane_clock_pins
}
read_constraints [dict get $inputs sdc]
if {[llength $lane_clock_pins] > 0} {
  unset_disable_timing $lane_clock_pins
}
set_propagated_clock [all_clocks]

# The wires are read again, because the timer keeps the nets it reduced for the constraints'
# arrival query and would miss a load or driver set after it.
read_parasitics
check_annotation

# the lane alone
# Only paths with a register at both ends count, because the ports carry budgets and not the top's paths.
if {$scope eq "lane"} {
  set registers [all_registers -cells]
  set worst [worst_between min $registers $registers]
  if {$worst eq ""} {
    error "no register-to-register hold path in the lane"
  }
  set hold [picoseconds [slack_of $worst]]
  figure setup_wns_ps [picoseconds [worst_slack -max]]
  figure hold_wns_ps [picoseconds [worst_slack -min]]
  figure internal_hold_ps $hold
  report_paths lane_alone_hold.rpt -path_delay min -from $registers -to $registers
  set file [open $::env(FLAT_LANE_RESULT) w]
  puts $file $hold
  close $file
  exit 0
}

# whole design
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
figure setup_wns_ps [picoseconds $setup_wns]
figure setup_tns_ps [picoseconds [total_negative_slack -max]]
figure setup_failing_endpoints [sta::endpoint_violation_count max]
figure hold_wns_ps [picoseconds $hold_wns]
figure hold_tns_ps [picoseconds [total_negative_slack -min]]
figure hold_failing_endpoints [sta::endpoint_violation_count min]
report_paths setup.rpt -path_delay max -group_path_count 10 -sort_by_slack
report_paths hold.rpt -path_delay min -group_path_count 10 -sort_by_slack

# paths between the clocks
# The two trees share no cell, so the derates act on the whole insertion of both sides. Each
# direction gets its worst setup and hold slack, and the clock latency at the launching and
# capturing register of its worst setup path.
proc clock_pin_arrival {pin} {
  set clock_pins {}
  foreach other [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"] {
    if {[get_property $other direction] eq "input"} {
      lappend clock_pins $other
    }
  }
  if {[llength $clock_pins] != 1} {
    error "no single clock pin at [get_full_name $pin]"
  }
  return [get_property $clock_pins arrival_max_rise]
}
foreach {from to} {axi_clk clk clk axi_clk} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      error "no $check path from $from to $to"
    }
    figure crossing_${from}_${to}_${check}_ps [picoseconds [get_property [lindex $paths 0] slack]]
    if {$check eq "setup"} {
      set worst [lindex $paths 0]
    }
  }
  figure crossing_${from}_${to}_launch_ps [picoseconds [clock_pin_arrival [get_property $worst startpoint]]]
  figure crossing_${from}_${to}_capture_ps [picoseconds [clock_pin_arrival [get_property $worst endpoint]]]
  report_paths crossing_${from}_${to}.rpt -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
    -group_path_count 20 -sort_by_slack
}

# registers by lane
set top_registers {}
set lane_registers [dict create]
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  set owner ""
  foreach lane $lane_names {
    if {[string first $lane/ $name] == 0} {
      set owner $lane
      break
    }
  }
  if {$owner eq ""} {
    lappend top_registers $register
  } else {
    dict lappend lane_registers $owner $register
  }
}
foreach lane $lane_names {
  if {![dict exists $lane_registers $lane]} {
    error "$lane holds no register"
  }
}
set all_lane_registers [concat {*}[dict values $lane_registers]]
puts "registers: [llength $top_registers] in the top, [llength $all_lane_registers] in the lanes"

# paths across the lane boundary
foreach {side check} {max setup min hold} {
  foreach {direction from to} [list into_lane $top_registers $all_lane_registers \
                                 out_of_lane $all_lane_registers $top_registers] {
    set worst [worst_between $side $from $to]
    if {$worst eq ""} {
      error "no $check path $direction"
    }
    figure ${check}_${direction}_ps [picoseconds [slack_of $worst]]
    report_paths ${check}_${direction}.rpt -path_delay $side -from $from -to $to
  }
}

# lane-internal hold, flat and alone
set flat_hold ""
foreach lane $lane_names {
  set registers [dict get $lane_registers $lane]
  set worst [worst_between min $registers $registers]
  if {$worst eq ""} {
    error "no register-to-register hold path in $lane"
  }
  if {$flat_hold eq "" || [slack_of $worst] < $flat_hold} {
    set flat_hold [slack_of $worst]
    set flat_hold_lane $lane
  }
}
set registers [dict get $lane_registers $flat_hold_lane]
report_paths lane_internal_hold.rpt -path_delay min -from $registers -to $registers
puts "worst lane-internal hold in $flat_hold_lane"

set file [open [dict get $inputs lane_result]]
set alone_hold [string trim [read $file]]
close $file
if {![string is double -strict $alone_hold]} {
  error "the lane's own result '$alone_hold' is no number"
}
figure lane_internal_hold_ps [picoseconds $flat_hold]
figure lane_hold_gap_ps [picoseconds [expr {$alone_hold - $flat_hold}]]

# verdict
# setup counts at the slow corner, hold at both
set failed [expr {$hold_wns < 0 || ($corner eq "SS" && $setup_wns < 0)}]
if {$failed} {
  puts "flat $corner FAIL"
  exit 1
}
puts "flat $corner pass"
