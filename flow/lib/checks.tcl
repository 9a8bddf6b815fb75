proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc block_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Messages that the timer prints during check_setup but that say nothing about the constraints.
# STA-3793 lists the tied inputs of a block's timing model (the lanes' lane_id).
set benign_messages {STA-3793}

proc escape_pattern {name} {
  return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

# an endpoint that check_setup calls unconstrained still counts as bounded when a set_max_delay reaches it
proc bounded_by_max_delay {name} {
  set pin [get_pins -quiet [escape_pattern $name]]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet [escape_pattern $name]]
  }
  if {[llength $pin] == 0} {
    return 0
  }
  foreach path_end [find_timing_paths -to $pin -path_delay max -group_path_count 1] {
    if {[$path_end is_path_delay]} {
      return 1
    }
  }
  return 0
}

proc check_setup_lines {args} {
  sta::redirect_string_begin
  check_setup -verbose {*}$args
  return [split [string trim [sta::redirect_string_end]] "\n"]
}

# Any finding of check_setup fails the stage, but for endpoints bounded by set_max_delay alone
# (the reset synchronizers' first stages) and the messages listed in benign_messages.
proc check_constraints {} {
  global benign_messages
  set findings {}
  set ignored {}
  set bounded {}

  set listing 0
  foreach line [check_setup_lines -unconstrained_endpoints] {
    if {[regexp {^\[WARNING (\S+)\]} $line -> id] && $id in $benign_messages} {
      lappend ignored $id
      set listing 0
    } elseif {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} {
      set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
      if {[bounded_by_max_delay $name]} {
        lappend bounded $name
      } else {
        lappend findings "unconstrained endpoint $name"
      }
    } elseif {$line ne ""} {
      lappend findings $line
      set listing 0
    }
  }

  foreach line [check_setup_lines -no_clock -multiple_clock -loops -generated_clocks] {
    if {[regexp {^\[WARNING (\S+)\]} $line -> id] && $id in $benign_messages} {
      lappend ignored $id
    } elseif {$line ne ""} {
      lappend findings $line
    }
  }

  foreach id [lsort -unique $ignored] {
    puts "constraint check: message $id ignored"
  }
  foreach name $bounded {
    puts "constraint check: $name bounded by set_max_delay alone"
  }
  if {[llength $findings] > 0} {
    foreach finding $findings {
      puts $finding
    }
    error "constraint check failed"
  }
  puts "constraint check: every endpoint constrained, every register clocked"
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set macros [block_macros]

  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach term [$macro getITerms] {
      if {[[$term getMTerm] getSigType] ni {POWER GROUND} && ![pin_on_track $term]} {
        lappend faults "$name/[[$term getMTerm] getName] is off its routing track"
        break
      }
    }
  }

  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set second [[lindex $macros $j] getBBox]
      if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
          [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }

  if {[llength $faults] > 0} {
    foreach fault $faults {
      puts "macro: $fault"
    }
    error "[llength $faults] macro placement faults"
  }
  puts "macro check: [llength $macros] macros inside the core, on grid, without overlap"
}

# the pin's centre must sit on a track of its layer across the pin's direction
proc pin_on_track {term} {
  set mpin [lindex [[$term getMTerm] getMPins] 0]
  set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    return 0
  }
  set box [$term getBBox]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set tracks [$grid getGridY]
  } else {
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set tracks [$grid getGridX]
  }
  return [expr {[lsearch -exact -integer -sorted $tracks $centre] >= 0}]
}

# every supply pin on a net, and each supply net one connected grid
proc check_supplies {} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
        lappend missing "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  if {[llength $missing] > 0} {
    puts "unconnected supply pins: [lrange $missing 0 19]"
    error "[llength $missing] supply pins are on no net"
  }

  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      if {[catch {check_power_grid -net [$net getName]} message]} {
        error "supply net [$net getName] fails the grid check: $message"
      }
    }
  }
  puts "supply check: every supply pin connected, every supply net one grid"
}

proc overlaps {first second} {
  lassign $first x0 y0 x1 y1
  lassign $second u0 v0 u1 v1
  return [expr {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1}]
}

proc placed_box {transform box} {
  set rect [$box getBox]
  $transform apply $rect
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# the grid's vias, each as its bottom layer and that layer's box
proc supply_vias {net} {
  set vias {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] || [$wire getBlockVia] eq "NULL"} {
        continue
      }
      set via [$wire getBlockVia]
      set layer [$via getBottomLayer]
      lassign [$wire getViaXY] x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend vias [list [$layer getName] \
            [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
        }
      }
    }
  }
  return $vias
}

# Every supply pin of a hardened block takes vias from the top's grid, and none of them reaches
# into one of the block's obstructions.
proc check_block_supplies {} {
  set faults {}
  set vias [dict create]
  set counts {}
  foreach inst [block_macros] {
    set transform [$inst getTransform]
    set master [$inst getMaster]
    set obstructions [dict create]
    foreach box [$master getObstructions] {
      dict lappend obstructions [[$box getTechLayer] getName] [placed_box $transform $box]
    }

    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set name "[$inst getName]/[$mterm getName]"
      set net [[$inst findITerm [$mterm getName]] getNet]
      if {$net eq "NULL"} {
        lappend faults "$name is on no net"
        continue
      }
      if {![dict exists $vias [$net getName]]} {
        dict set vias [$net getName] [supply_vias $net]
      }

      set landed 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [[$box getTechLayer] getName]
          set pin [placed_box $transform $box]
          foreach via [dict get $vias [$net getName]] {
            lassign $via via_layer via_box
            if {$via_layer ne $layer || ![overlaps $via_box $pin]} {
              continue
            }
            incr landed
            if {[dict exists $obstructions $layer]} {
              foreach obstruction [dict get $obstructions $layer] {
                if {[overlaps $via_box $obstruction]} {
                  lappend faults "a via on $name at [lrange $via_box 0 1] reaches into an obstruction on $layer"
                  break
                }
              }
            }
          }
        }
      }
      if {$landed == 0} {
        lappend faults "$name takes no via from the grid"
      }
      lappend counts $landed
    }
  }

  if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 19] {
      puts "block supply: $fault"
    }
    error "[llength $faults] faults at the hardened blocks' supply pins"
  }
  if {[llength $counts] > 0} {
    puts "block supply check: [llength $counts] supply pins of [llength [block_macros]] blocks, each with\
 [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts] vias clear of the blocks' obstructions"
  }
}
