set flow_dir [file dirname [file normalize [info script]]]
source $::env(FLOW_SETUP)
foreach library {design checks reports} {
  source $flow_dir/lib/$library.tcl
}

# targets
set utilization_target 53.0
set utilization_tolerance 1.0
set chain_target 8
set top_layer_target M6
set grid_tolerance 0.1

set misses {}
proc miss {item text} {
  lappend ::misses $item
  puts "FAIL $item: $text"
}
proc pass {item text} {
  puts "ok   $item: $text"
}

read_lefs
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]

# A DEF keeps no core outline, so the core is the die less the flow's margin.
set margin [dbu $core_margin]
lassign [list [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
  [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]] core_left core_bottom core_right core_top

proc layer_level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# settings
if {abs(100.0 * $target_utilization - $utilization_target) > 1e-6} {
  miss settings "target utilization is [expr {100.0 * $target_utilization}]%, not $utilization_target%"
}
if {$scan_chain_count != $chain_target} {
  miss settings "$scan_chain_count scan chains set, not $chain_target"
}
set top_level [layer_level $top_layer_target]
foreach {name range} [list signal $signal_layers clock $clock_layers] {
  lassign [split $range -] lowest highest
  if {[layer_level $lowest] < 1 || [layer_level $highest] > $top_level} {
    miss settings "$name routing layers $range leave M1 to $top_layer_target"
  }
}
foreach {name layer} [list top $top_routing_layer "supply pin" $supply_pin_layer "signal pin" $pin_layer] {
  if {[layer_level $layer] > $top_level} {
    miss settings "$name layer $layer lies above $top_layer_target"
  }
}
if {"settings" ni $misses} {
  pass settings "53% target, $chain_target chains, layers within M1 to $top_layer_target"
}

# keep-outs of the macros
set keepouts {}
set macros [block_macros]
foreach macro $macros {
  set box [$macro getBBox]
  set halo [$macro getHalo]
  if {$halo eq "NULL"} {
    miss keepout "[$macro getName] has no keep-out"
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  # a halo is kept in the macro's own frame
  if {[$macro getOrient] eq "MY"} {
    set sides [list [$halo xMax] [$halo yMin] [$halo xMin] [$halo yMax]]
  } else {
    set sides [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set limits [list $core_left $core_bottom $core_right $core_top]
  foreach side {0 1 2 3} name {west south east north} {
    set edge [lindex $edges $side]
    set bounded [expr {$edge == [lindex $limits $side]}]

    # a side that faces another macro across a gap no wider than a keep-out, which the two
    # keep-outs close, needs no keep-out of its own size
    foreach other $macros {
      if {$other eq $macro} {
        continue
      }
      set other_box [$other getBBox]
      set other_halo [$other getHalo]
      if {$side in {0 2}} {
        set facing [expr {$side == 0 ? [$other_box xMax] : [$other_box xMin]}]
        set overlap [expr {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]}]
      } else {
        set facing [expr {$side == 1 ? [$other_box yMax] : [$other_box yMin]}]
        set overlap [expr {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]}]
      }
      set gap [expr {abs($edge - $facing)}]
      set closed $gap
      if {$other_halo ne "NULL"} {
        if {[$other getOrient] eq "MY"} {
          set other_sides [list [$other_halo xMax] [$other_halo yMin] [$other_halo xMin] [$other_halo yMax]]
        } else {
          set other_sides [list [$other_halo xMin] [$other_halo yMin] [$other_halo xMax] [$other_halo yMax]]
        }
        set closed [expr {$gap - [lindex $other_sides [expr {($side + 2) % 4}]]}]
      }
      if {$overlap && $gap <= [dbu $macro_halo] && $closed <= [lindex $sides $side]} {
        set bounded 1
      }
    }
    if {!$bounded && [lindex $sides $side] < [dbu $macro_halo]} {
      miss keepout "[$macro getName] has [microns [lindex $sides $side]] um of keep-out on its $name side"
    }
  }
  lassign $sides west south east north
  lappend keepouts [list [expr {[$box xMin] - $west}] [expr {[$box yMin] - $south}] \
    [expr {[$box xMax] + $east}] [expr {[$box yMax] + $north}]]
}

set intruders 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout left bottom right top
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
      incr intruders
      if {$intruders <= 5} {
        miss keepout "[$inst getName] lies in a macro keep-out or pin channel"
      }
    }
  }
}
if {"keepout" ni $misses} {
  pass keepout "[llength $macros] macros with keep-outs, no cell inside them"
}

# area of the union of boxes, by strips between their x edges
proc union_area {boxes} {
  set edges {}
  foreach box $boxes {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  set edges [lsort -integer -unique $edges]
  set area 0.0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach box $boxes {
      if {[lindex $box 0] <= $left && [lindex $box 2] >= $right} {
        lappend spans [list [lindex $box 1] [lindex $box 3]]
      }
    }
    set covered 0
    set reach ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$reach eq "" || $low > $reach} {
        incr covered [expr {$high - $low}]
        set reach $high
      } elseif {$high > $reach} {
        incr covered [expr {$high - $reach}]
        set reach $high
      }
    }
    set area [expr {$area + double($right - $left) * $covered}]
  }
  return $area
}

# utilization
set clipped {}
foreach keepout $keepouts {
  lassign $keepout left bottom right top
  lappend clipped [list [expr {max($left, $core_left)}] [expr {max($bottom, $core_bottom)}] \
    [expr {min($right, $core_right)}] [expr {min($top, $core_top)}]]
}
set units [expr {pow([$block getDbUnitsPerMicron], 2)}]
set core_area [expr {double($core_right - $core_left) * ($core_top - $core_bottom) / $units}]
set free_area [expr {$core_area - [union_area $clipped] / $units}]
set cell_area [standard_cell_area]
set utilization [expr {100.0 * $cell_area / $free_area}]
set figures [format "%.1f%% (cells with taps %.1f um2, core %.1f um2, free of macros and keep-outs %.1f um2, rows %.1f um2)" \
  $utilization $cell_area $core_area $free_area [row_area]]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  miss utilization "$figures, outside $utilization_target +- $utilization_tolerance"
} else {
  pass utilization $figures
}

# macro orientation
# Every macro stands upright with its pin edge (west in R0) facing a pin channel, banks in facing
# pairs, and the row meets the north edge of the core.
proc pin_edge {macro} {
  set box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    return [list [$box xMin] -1]
  }
  return [list [$box xMax] 1]
}

set channel [dbu $pin_channel]
set tolerance [dbu $grid_tolerance]
set north 0
foreach macro $macros {
  set name [$macro getName]
  if {[$macro getOrient] ni {R0 MY}} {
    miss orientation "$name is [$macro getOrient], not upright (R0 or MY)"
    continue
  }
  lassign [pin_edge $macro] edge direction
  set box [$macro getBBox]
  set far [expr {$edge + $direction * $channel}]
  set low [expr {min($edge, $far)}]
  set high [expr {max($edge, $far)}]
  set partner ""
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < $high - $tolerance && [$other_box xMax] > $low + $tolerance &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      miss orientation "$name faces [$other getName] across less than $pin_channel um"
    }
    if {[$other getOrient] in {R0 MY} && abs([lindex [pin_edge $other] 0] - $far) <= $tolerance &&
        [lindex [pin_edge $other] 1] == -$direction} {
      set partner [$other getName]
    }
  }
  if {[[$macro getMaster] getName] eq "fakeram_256x128" && $partner eq ""} {
    miss orientation "$name has no bank facing it across the pin channel"
  }
  if {$core_top - [$box yMax] <= $tolerance} {
    incr north
  }
}
if {$north < 5} {
  miss orientation "only $north macros reach the north edge of the core"
}
if {"orientation" ni $misses} {
  pass orientation "every macro upright, pins facing a channel of $pin_channel um, banks in facing pairs"
}

# pins
set pin_level [layer_level $pin_layer]
set placed_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    miss pins "$name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      if {[$box yMin] != [$die yMin]} {
        miss pins "$name is not on the south edge"
      } elseif {[[$box getTechLayer] getRoutingLevel] != $pin_level} {
        miss pins "$name is on [[$box getTechLayer] getName], not $pin_layer"
      }
      lappend placed_ports [list $name [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
}

proc group_span {patterns} {
  set low ""
  set high ""
  foreach entry $::placed_ports {
    lassign $entry name x
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        if {$low eq "" || $x < $low} {
          set low $x
        }
        if {$high eq "" || $x > $high} {
          set high $x
        }
      }
    }
  }
  return [list $low $high]
}

set clock_x [lindex [group_span clk] 0]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
if {$clock_x eq "" || abs($clock_x - $centre) > [dbu $pin_pitch]} {
  miss pins "clk is not at the middle of the south edge"
}
set previous ""
set order {broadcast clk point drain control scan}
foreach group $order {
  set patterns [expr {$group eq "clk" ? "clk" : [dict get $pin_groups $group]}]
  lassign [group_span $patterns] low high
  if {$low eq ""} {
    miss pins "no pin of group $group"
    continue
  }
  if {$previous ne "" && $low <= $previous} {
    miss pins "group $group is not east of the group before it"
  }
  set previous $high
}
if {"pins" ni $misses} {
  pass pins "[llength $placed_ports] signal pins on $pin_layer at the south edge, in the order [join $order {, }], clk in the middle"
}

# scan chains
# A chain is followed from its input through scan flops (SI to QN), and through buffers and
# inverters (CKINV cells among them) that synthesis or repair put between them, to its output.
proc chain_steps {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach term [$current getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set pin [[$term getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set lengths {}
set chained 0
for {set k 0} {$k < $chain_target} {incr k} {
  set input [$block findBTerm "scan_in\[$k\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    miss scan "scan_in\[$k\] is missing or unconnected"
    continue
  }
  set net [$input getNet]
  set length 0
  set ended 0
  while {!$ended} {
    set steps [chain_steps $net]
    if {[llength $steps] != 1} {
      miss scan "chain $k forks or stops after $length flops ([llength $steps] successors)"
      break
    }
    lassign [lindex $steps 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$k\]"} {
        miss scan "chain $k ends at $target"
      }
      set ended 1
    } else {
      incr length
      set net [[$target findITerm QN] getNet]
      if {$net eq "NULL" || $length > 100000} {
        miss scan "chain $k stops at [$target getName]"
        break
      }
    }
  }
  lappend lengths $length
  incr chained $length
}

# a spare flop stands outside the chains only while its output drives nothing
set scan_total 0
set spare_flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm QN] ne "NULL"} {
    set output [[$inst findITerm QN] getNet]
    if {[string match spare_c* [$inst getName]] &&
        ($output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0))} {
      incr spare_flops
    } else {
      incr scan_total
    }
  } elseif {[string match DFF* [$master getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain] > 0} {
  miss scan "[llength $plain] flops are not scan flops, such as [lindex $plain 0]"
}
if {$chained != $scan_total} {
  miss scan "the chains hold $chained of $scan_total scan flops"
}
if {[llength $lengths] == $chain_target && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  miss scan "chain lengths [join $lengths {, }] are not balanced"
}
if {"scan" ni $misses} {
  pass scan "$chain_target chains of [join $lengths {, }] flops, every flop a scan flop, $spare_flops unused spare flops outside them"
}

# layers in use
set highest 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
        set highest [$layer getRoutingLevel]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $highest} {
        set highest [[$box getTechLayer] getRoutingLevel]
      }
    }
  }
}
if {$highest > $top_level} {
  miss layers "the layout uses routing level $highest, above $top_layer_target"
} else {
  pass layers "grid and pins within M1 to $top_layer_target"
}

if {[llength $misses] > 0} {
  puts "floorplan check failed: [llength [lsort -unique $misses]] of 7 items missed"
  exit 1
}
puts "floorplan check passed"
