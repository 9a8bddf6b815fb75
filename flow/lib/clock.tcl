proc macro_clock_term {inst} {
  global macro_clock_pin
  set term [$inst findITerm $macro_clock_pin]
  if {$term eq "NULL"} {
    error "macro [$inst getName] has no pin $macro_clock_pin"
  }
  return $term
}

# {macro net} for every macro, each clock pin left unconnected
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [block_macros] {
    set term [macro_clock_term $inst]
    set net [$term getNet]
    if {$net eq "NULL"} {
      error "[$inst getName] has no clock"
    }
    $term disconnect
    lappend detached [list $inst $net]
  }
  return $detached
}

proc is_buffer {inst} {
  set inputs [signal_inputs [$inst getMaster]]
  return [expr {[llength $inputs] == 1 && [string match BUF* [[$inst getMaster] getName]]}]
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc buffer_output {inst} {
  set term [output_term $inst]
  if {$term eq "NULL"} {
    return NULL
  }
  return [$term getNet]
}

# every net of the tree below its source, each with its driver
proc tree_nets {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {![is_buffer $inst] || [buffer_output $inst] eq "NULL"} {
        continue
      }
      set output [buffer_output $inst]
      lappend found [list $inst $output]
      lappend pending $output
    }
  }
  return $found
}

proc mean_register_arrival {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {![$master isBlock]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# the point of the rows nearest to a point
proc nearest_row_point {x y} {
  set best inf
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - 1)}]
    set row_y [$box yMin]
    set distance [expr {abs($row_x - $x) + abs(($row_y + [$box yMax]) / 2 - $y)}]
    if {$distance < $best} {
      set best $distance
      set point [list $row_x $row_y]
    }
  }
  return $point
}

proc place_buffer {master name input output x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      [$buffer findITerm [$mterm getName]] connect $input
    } else {
      [$buffer findITerm [$mterm getName]] connect $output
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# The memories get a branch of their own. Each memory's buffer stands in the rows nearest to its
# clock pin, because the pin channels hold no cells and the pins sit at the far end of the macros
# from the rows below them, so the nearest rows are often those of the slot beside the macro row,
# reached over the macros on M6. One driver amid these buffers feeds them all, so that the tree's
# own nets take on no long wires. It is fed from the net of the tree that brings the memories'
# clock nearest the registers' mean arrival, taking 110 ps for the two buffers and their wires and
# 1 ps for each micron from the net's driver. The wire to each pin gets a rule of double width and
# spacing to keep its transition in bounds.
proc attach_macro_clocks {detached master_name} {
  set master [[ord::get_db] findMaster $master_name]
  create_ndr -name macro_clock -width {M1:M3 *1 M4:M6 *2} -spacing {M1:M3 *1 M4:M6 *2}
  estimate_parasitics -placement
  set target [expr {[mean_register_arrival] - 110.0}]

  set places {}
  foreach entry $detached {
    lassign $entry inst net
    set term [macro_clock_term $inst]
    lassign [$term getAvgXY] found pin_x pin_y
    if {!$found} {
      error "no shape of [$inst getName]/[[$term getMTerm] getName]"
    }
    lappend places [nearest_row_point $pin_x $pin_y]
  }
  set centre_x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
  lassign [nearest_row_point $centre_x $centre_y] x y

  set chosen {}
  set best inf
  foreach found [tree_nets [lindex $detached 0 1]] {
    lassign $found driver output
    set arrival [get_property [get_pins [escape_pattern [[output_term $driver] getName]]] arrival_max_rise]
    set box [$driver getBBox]
    set distance [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
    set cost [expr {abs($arrival - $target) + $distance}]
    if {$cost < $best} {
      set best $cost
      set chosen [list $output $arrival $distance]
    }
  }
  if {$chosen eq ""} {
    error "no net of the clock tree for the memories"
  }
  lassign $chosen feed arrival distance
  set branch [clock_net macro_clock_branch]
  place_buffer $master macro_clock_driver $feed $branch $x $y
  puts [format "macro clock: driver fed from %s, at %.1f ps against %.1f ps, %.1f um away" \
    [$feed getName] $arrival $target $distance]

  foreach entry $detached place $places {
    lassign $entry inst net
    set output [clock_net "[$inst getName]_clock"]
    place_buffer $master "[$inst getName]_clock_buffer" $branch $output {*}$place
    [macro_clock_term $inst] connect $output
    assign_ndr -ndr macro_clock -net [$output getName]
    puts [format "macro clock: %s from a buffer %.1f um from the driver" [$inst getName] \
      [microns [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]]]
  }
}

# latency, skew and transition of the clock at the register and macro pins, and the worst data transition
proc report_clock_tree {stage} {
  global build_dir
  set registers {}
  set macros {}
  set clock_slew 0.0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set clock_slew [expr {max($clock_slew, $slew)}]
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {[$master isBlock]} {
      lappend macros $arrival
    } else {
      lappend registers $arrival
    }
  }
  set data_slew 0.0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
      continue
    }
    foreach term [$net getITerms] {
      set pin [get_pins -quiet [escape_pattern [$term getName]]]
      if {[llength $pin] == 0 || [sta::is_clock $pin]} {
        continue
      }
      set data_slew [expr {max($data_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  set fastest [tcl::mathfunc::min {*}$registers]
  set slowest [tcl::mathfunc::max {*}$registers]
  set macro_text ""
  if {[llength $macros] > 0} {
    set macro_text [format ", macros %.1f to %.1f ps" [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
  }
  puts [format "clock at %s: registers %.1f to %.1f ps, skew %.1f ps%s, clock transition %.1f ps, data transition %.1f ps" \
    $stage $fastest $slowest [expr {$slowest - $fastest}] $macro_text $clock_slew $data_slew]
  puts "hold at $stage: [format {WNS %.1f ps} [sta::worst_slack -min]]"
  file mkdir $build_dir/reports
  set report $build_dir/reports/${stage}_clock.rpt
  report_clock_skew -digits 1 > $report
  report_clock_latency -digits 1 >> $report
  report_check_types -max_slew -violators >> $report
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
}

# clock pins of the registers of one clock that exchange data with registers of another
proc crossing_clock_pins {clock other} {
  set clock_pins [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set found [dict create]
  set ends [concat \
    [get_fanout -from [all_registers -clock $other -output_pins] -endpoints_only -flat] \
    [get_fanin -to [all_registers -clock $other -data_pins] -startpoints_only -flat]]
  foreach pin $ends {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] == 0} {
      continue
    }
    set name [get_full_name $cell]
    if {[dict exists $clock_pins $name]} {
      dict set found $name [dict get $clock_pins $name]
    }
  }
  return [dict values $found]
}

proc mean_arrival {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# The tree builder balances each clock on its own. A clock whose registers exchange data with a
# later clock gets a chain of buffers behind its port, until its crossing registers are clocked
# at the mean arrival of the other clock's crossing registers.
proc match_clock_latency {clock reference cell} {
  set own [crossing_clock_pins $clock $reference]
  set target [crossing_clock_pins $reference $clock]
  if {[llength $own] == 0 || [llength $target] == 0} {
    error "no registers of $clock exchange data with $reference"
  }
  set port [lindex [get_property [get_clocks $clock] sources] 0]
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  set core [[ord::get_db_block] getCoreArea]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]

  set start [expr {[mean_arrival $target] - [mean_arrival $own]}]
  set count 0
  while {1} {
    set gap [expr {[mean_arrival $target] - [mean_arrival $own]}]
    if {$count > 0} {
      set step [expr {($start - $gap) / $count}]
      if {$gap < $step / 2} {
        break
      }
    } elseif {$gap <= 0} {
      break
    }
    set net [[$bterm getNet] getName]
    insert_buffer -buffer_cell $cell -net $net -location [list [microns $x] [microns $y]] \
      -buffer_name ${clock}_delay -net_name ${clock}_delayed
    estimate_parasitics -placement
    incr count
  }
  puts [format "clock match: %d %s on %s, %d crossing registers at %.1f ps against %d of %s at %.1f ps" \
    $count $cell $clock [llength $own] [mean_arrival $own] [llength $target] $reference [mean_arrival $target]]
}

# a hardened block's insertion delay at its clock pin, from the max_clock_tree_path table of its
# timing view, at the pin's transition
proc block_insertion_delay {liberty pin} {
  set file [open $liberty]
  set text [read $file]
  close $file
  if {![regexp {index_1\("([^"]+)"\);\s*\}\s*lu_table_template\(template_4\)} $text -> index]} {
    regexp {lu_table_template\(template_3\)\s*\{[^\}]*index_1\("([^"]+)"\)} $text -> index
  }
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]+)"\)} $text -> values]} {
    error "$liberty has no max_clock_tree_path table"
  }
  set slews [split $index ,]
  set delays [split $values ,]
  set slew [expr {max([get_property $pin slew_max_rise], [lindex $slews 0])}]
  for {set i 1} {$i < [llength $slews]} {incr i} {
    if {$slew <= [lindex $slews $i] || $i == [llength $slews] - 1} {
      set s0 [lindex $slews [expr {$i - 1}]]
      set s1 [lindex $slews $i]
      set d0 [lindex $delays [expr {$i - 1}]]
      set d1 [lindex $delays $i]
      return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
    }
  }
}

# The tree builder leaves some leaves of a large tree well ahead of the rest. Each leaf whose
# registers are clocked more than a window ahead of the mean gets a buffer in front of its driver,
# round by round. A hardened block's clock pin is a leaf of its own, counted at its pin's arrival
# plus the insertion delay of its slow view.
proc balance_register_leaves {clock cell window rounds block_liberty} {
  set leaves [dict create]
  set blocks [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      dict set blocks [get_full_name $pin] $pin
    } else {
      set term [$inst findITerm [get_property $pin lib_pin_name]]
      dict lappend leaves [[$term getNet] getName] $pin
    }
  }

  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set means [dict create]
    dict for {name pins} $leaves {
      dict set means $name [mean_arrival $pins]
    }
    set all [concat {*}[dict values $leaves]]
    set mean [mean_arrival $all]
    set late {}
    dict for {name pin} $blocks {
      set late [expr {[get_property $pin arrival_max_rise] + [block_insertion_delay $block_liberty $pin]}]
      dict set means $name $late
    }

    set early {}
    dict for {name arrival} $means {
      if {$arrival < $mean - $window} {
        lappend early $name
      }
    }
    if {[llength $early] == 0} {
      break
    }
    foreach name $early {
      if {[dict exists $blocks $name]} {
        set load [dict get $blocks $name]
      } else {
        set load [leaf_driver_input [[ord::get_db_block] findNet $name]]
        if {$load eq ""} {
          continue
        }
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
      lassign [[$inst findITerm [get_property $load lib_pin_name]] getAvgXY] found x y
      insert_buffer -buffer_cell $cell -load_pins [list $load] -location [list [microns $x] [microns $y]] \
        -buffer_name ${clock}_leaf_delay -net_name ${clock}_leaf_delayed
      incr added
    }
    estimate_parasitics -placement
  }

  set arrivals [lmap pin [concat {*}[dict values $leaves]] {get_property $pin arrival_max_rise}]
  set block_arrivals [lmap pin [dict values $blocks] {
    expr {[get_property $pin arrival_max_rise] + [block_insertion_delay $block_liberty $pin]}}]
  puts [format "leaf balance: %d %s on %s in %d rounds, registers %.1f to %.1f ps%s" $added $cell $clock $round \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[llength $block_arrivals] ? [format ", blocks' registers %.1f to %.1f ps" \
      [tcl::mathfunc::min {*}$block_arrivals] [tcl::mathfunc::max {*}$block_arrivals]] : ""}]]
}

# the clock input of the cell that drives a leaf net, as a timing pin
proc leaf_driver_input {net} {
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    foreach input [[$term getInst] getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins -quiet [escape_pattern [$input getName]]]
      if {[llength $pin] && [sta::is_clock $pin]} {
        return $pin
      }
    }
  }
  return ""
}

# the clock gate that a register's clock comes through, across buffers, or "" where there is none
proc clock_gate_above {term} {
  set net [$term getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    if {![is_buffer $driver]} {
      return ""
    }
    set net NULL
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return ""
}

# A clock gate whose registers are clocked early as a group gets its delay in front of the gate,
# round by round, rather than behind it on each leaf, so that the gate's enable is checked
# against the later clock too. Hardened blocks are left out of the mean.
proc balance_gated_branches {clock cell window rounds} {
  set gates [dict create]
  set all {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lappend all $pin
    set gate [clock_gate_above [$inst findITerm [get_property $pin lib_pin_name]]]
    if {$gate ne ""} {
      dict lappend gates [$gate getName] $pin
    }
  }

  set added 0
  set moved {}
  for {set round 0} {$round < $rounds} {incr round} {
    set mean [mean_arrival $all]
    set early {}
    dict for {name pins} $gates {
      if {[mean_arrival $pins] < $mean - $window} {
        lappend early $name
      }
    }
    if {[llength $early] == 0} {
      break
    }
    foreach name $early {
      set term [[[ord::get_db_block] findInst $name] findITerm CLK]
      lassign [$term getAvgXY] found x y
      insert_buffer -buffer_cell $cell -load_pins [get_pins [escape_pattern [$term getName]]] \
        -location [list [microns $x] [microns $y]] -buffer_name ${clock}_gate_delay -net_name ${clock}_gate_delayed
      incr added
      if {$name ni $moved} {
        lappend moved $name
      }
    }
    estimate_parasitics -placement
  }
  puts [format "gate balance: %d %s in front of %d of %d clock gates on %s in %d rounds" $added $cell \
    [llength $moved] [dict size $gates] $clock $round]
}

# Clock buffers whose net is over the target transition at any pin are swapped for the next
# stronger buffer of the list, round by round, and a clock gate, which keeps its size, gets the
# list's weakest buffer beside it. The caller legalizes the cells afterwards.
proc size_clock_drivers {buffers target rounds parasitics {split_strongest 0}} {
  set resized 0
  set buffered 0
  set split 0
  for {set round 0} {$round < $rounds} {incr round} {
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
      set gate [string match ICG* [[$inst getMaster] getName]]
      set index [lsearch -exact $buffers [[$inst getMaster] getName]]
      set strongest [expr {$index == [llength $buffers] - 1}]
      if {!$gate && ($index < 0 || ($strongest && !$split_strongest))} {
        continue
      }
      set output [output_term $inst]
      set pin [get_pins -quiet [escape_pattern [$output getName]]]
      if {[llength $pin] == 0 || ![sta::is_clock $pin] || [$output getNet] eq "NULL"} {
        continue
      }
      set worst [get_property $pin slew_max]
      foreach term [[$output getNet] getITerms] {
        set load [get_pins -quiet [escape_pattern [$term getName]]]
        if {[llength $load]} {
          set worst [expr {max($worst, [get_property $load slew_max])}]
        }
      }
      if {$worst <= $target} {
        continue
      }
      if {$gate} {
        lassign [$output getAvgXY] found x y
        insert_buffer -buffer_cell [lindex $buffers 0] -net [[$output getNet] getName] \
          -location [list [microns $x] [microns $y]] -buffer_name gate_drive -net_name gate_driven
        incr buffered
      } elseif {$strongest} {
        if {![split_clock_net $inst $output "r${round}_$split"]} {
          continue
        }
        incr split
      } else {
        replace_cell [$inst getName] [lindex $buffers [expr {$index + 1}]]
        incr resized
      }
      incr changed
    }
    if {$changed == 0} {
      break
    }
    estimate_parasitics $parasitics
  }
  puts [format "clock drivers: %d resized, %d clock gates buffered and %d nets split for %.0f ps in %d rounds" \
    $resized $buffered $split $target $round]
}

# A net that the strongest buffer still drives over the target has its loads split in two by
# location, the second half on a copy of the buffer fed from the same net, so that the branch keeps
# its depth and each half carries about half the wire. The copy is one more load on the net above,
# which can then go over the target in the next round, so the rounds must cover the tree's depth.
proc split_clock_net {driver output suffix} {
  set loads {}
  foreach term [[$output getNet] getITerms] {
    if {![$term isOutputSignal]} {
      lappend loads $term
    }
  }
  if {[llength $loads] < 2} {
    return 0
  }
  set input NULL
  foreach term [$driver getITerms] {
    if {[$term isInputSignal]} {
      set input [$term getNet]
    }
  }
  set groups [split_by_location $loads [expr {([llength $loads] + 1) / 2}]]
  $driver setLocation {*}[group_centre [lindex $groups 0]]
  set name "[$driver getName]_split_$suffix"
  set net [clock_net "[[$output getNet] getName]_split_$suffix"]
  place_buffer [$driver getMaster] $name $input $net {*}[group_centre [lindex $groups 1]]
  foreach term [lindex $groups 1] {
    $term disconnect
    $term connect $net
  }
  puts [format "clock split: %s, %d loads on %s, into %d and %d" [[$output getNet] getName] [llength $loads] \
    [[$driver getMaster] getName] [llength [lindex $groups 0]] [llength [lindex $groups 1]]]
  return 1
}

# registers in groups of at most count, by halving the longer side of their bounding box
proc split_by_location {terms count} {
  if {[llength $terms] <= $count} {
    return [list $terms]
  }
  set points {}
  foreach term $terms {
    lassign [$term getAvgXY] found x y
    lappend points [list $term $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set groups [expr {int(ceil(double([llength $terms]) / $count))}]
  set first [expr {int(ceil(double([llength $terms]) * ($groups / 2) / $groups))}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$first - 1}]] $count] \
    [split_by_location [lrange $sorted $first end] $count]]
}

# the point of the rows nearest to the mean of some pins
proc group_centre {terms} {
  set xs [lmap term $terms {lindex [$term getAvgXY] 1}]
  set ys [lmap term $terms {lindex [$term getAvgXY] 2}]
  return [nearest_row_point [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# The tree builder fills a leaf with up to 64 registers, and may hang a small gated branch on the
# root buffer of its gate alone, where no stronger buffer brings the registers' clock pins back
# under their limit at TT. A net that clocks more registers than the limit has them split into
# groups by location, each on a copy of the net's buffer fed from the buffer's own input, so that
# the branch keeps its depth.
proc split_register_leaves {clock count} {
  set leaves [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set term [$inst findITerm [get_property $pin lib_pin_name]]
    dict lappend leaves [[$term getNet] getName] $term
  }

  set split 0
  set added 0
  dict for {name terms} $leaves {
    if {[llength $terms] <= $count} {
      continue
    }
    set net [[ord::get_db_block] findNet $name]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      error "clock net $name of [llength $terms] registers has no buffer driving it"
    }
    set input NULL
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        set input [$term getNet]
      }
    }
    set groups [split_by_location $terms $count]
    $driver setLocation {*}[group_centre [lindex $groups 0]]
    foreach group [lrange $groups 1 end] {
      set output [clock_net "${name}_split_$added"]
      place_buffer [$driver getMaster] "[$driver getName]_split_$added" $input $output {*}[group_centre $group]
      foreach term $group {
        $term disconnect
        $term connect $output
      }
      incr added
    }
    incr split
    puts [format "leaf split: %s, %d registers on %s, into %d leaves" $name [llength $terms] \
      [[$driver getMaster] getName] [llength $groups]]
  }
  puts [format "leaf split: %d nets of %s over %d registers, %d buffers added" $split $clock $count $added]
}

# The wire repair of the tree picks its buffers from the libraries, and the driver sizing knows
# only the tree's own list, so a wire buffer is swapped for the list's strongest buffer, as the
# trunk it stands on.
proc resize_wire_buffers {buffers} {
  set strongest [lindex $buffers end]
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $buffers || ![is_buffer $inst]} {
      continue
    }
    set pin [get_pins -quiet [escape_pattern [[output_term $inst] getName]]]
    if {[llength $pin] == 0 || ![sta::is_clock $pin]} {
      continue
    }
    replace_cell [$inst getName] $strongest
    incr resized
  }
  puts "wire buffers: $resized swapped for $strongest"
}
