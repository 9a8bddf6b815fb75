source [file join [file dirname [info script]] common.tcl]

# hold repair names its buffers and delay cells hold<N>
set block [load_layout]
set count 0
set hold_area 0.0
set masters {}
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  incr count
  dict incr masters [$master getName]
  set hold_area [expr {$hold_area + [master_area $master]}]
}
set cell_area [standard_area]
if {$cell_area <= 0} {
  error "no standard cells in [setting METRICS_DEF]"
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffers: %d cells, %.1f of %.1f um2 of standard cells with taps" $count $hold_area $cell_area]
dict for {name used} $masters {
  puts "hold buffers: $used $name"
}
metric hold_buffer_area_pct [format %.2f $share] 8 [expr {$share < 8.0}]

# causes
# A string of hold cells is followed from its source, through buffers, to its far pins, and all its
# cells are counted under one cause: a memory input, a lane pin, a scan link (a scan input at the far
# end), a port of the level, or a path between registers.
proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc hold_output {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

proc hold_input {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

proc hold_source {inst} {
  set net [hold_input $inst]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set master [[$driver getMaster] getName]
    if {$master eq "pte_lane"} {
      return lane
    }
    # input buffers and the repair's buffers stand between a port and its register
    if {![is_hold $driver] && ![string match BUF* $master] && ![string match INV* $master]} {
      return cell
    }
    set net [hold_input $driver]
  }
  return none
}

proc hold_sinks {inst} {
  set sinks {}
  set pending [list $inst]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    dict set seen [$current getName] 1
    set net [hold_output $current]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend sinks port
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set load [$term getInst]
      if {[is_hold $load]} {
        if {![dict exists $seen [$load getName]]} {
          lappend pending $load
        }
        continue
      }
      set master [[$load getMaster] getName]
      if {[string match fakeram* $master]} {
        lappend sinks memory
      } elseif {$master eq "pte_lane"} {
        lappend sinks lane
      } elseif {[[$term getMTerm] getName] eq "SI"} {
        lappend sinks scan
      } else {
        lappend sinks cell
      }
    }
  }
  return [list $sinks [dict keys $seen]]
}

set causes [dict create memory {0 0.0} lane {0 0.0} scan {0 0.0} port {0 0.0} register {0 0.0}]
set counted [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst] || [dict exists $counted [$inst getName]]} {
    continue
  }
  # start from the first cell of the string
  set first $inst
  while 1 {
    set net [hold_input $first]
    set driver NULL
    if {$net ne "NULL"} {
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
    }
    if {$driver eq "NULL" || ![is_hold $driver] || [dict exists $counted [$driver getName]]} {
      break
    }
    set first $driver
  }
  lassign [hold_sinks $first] sinks members
  set source [hold_source $first]
  if {"memory" in $sinks} {
    set cause memory
  } elseif {"lane" in $sinks || $source eq "lane"} {
    set cause lane
  } elseif {"scan" in $sinks} {
    set cause scan
  } elseif {"port" in $sinks || $source eq "port"} {
    set cause port
  } else {
    set cause register
  }
  foreach name $members {
    if {[dict exists $counted $name]} {
      continue
    }
    dict set counted $name 1
    lassign [dict get $causes $cause] cells area
    set member [$block findInst $name]
    dict set causes $cause [list [expr {$cells + 1}] [expr {$area + [master_area [$member getMaster]]}]]
  }
}
dict for {cause figures} $causes {
  lassign $figures cells area
  puts [format "hold buffers by cause: %s %d cells %.1f um2" $cause $cells $area]
}
finish
