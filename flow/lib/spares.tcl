# Spare cells stand in clusters, each able to make a small logic fix in the metal layers alone. A
# cluster's gates have their inputs on its own tie cells and their outputs open, and are kept from
# repair by dont_touch. Its flops are clocked sinks of the nearest ungated register's clock, so
# the tree balances them, and they stay free of dont_touch, which stops the tree builder.
set spare_kinds {
  inv INVx1 2
  nand2 NAND2x1 2
  nor2 NOR2x1 2
  aoi21 AOI21x1 1
  oai21 OAI21x1 1
  xor2 XOR2x2 1
  buf BUFx2 1
  dff {} 2
  tiehi TIEHIx1 1
  tielo TIELOx1 1
}

proc is_spare {inst} {
  return [string match spare_c* [$inst getName]]
}

proc is_logic_cell {inst} {
  set master [$inst getMaster]
  return [expr {[$master isCore] && ![is_filler $master] && [$master getType] ne "CORE_WELLTAP" && ![is_spare $inst]}]
}

# the threshold that most logic cells use, and the most common scan flop
proc spare_masters {} {
  global spare_kinds
  set thresholds [dict create]
  set flops [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_logic_cell $inst]} {
      continue
    }
    set name [[$inst getMaster] getName]
    if {[regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $name -> base threshold]} {
      dict incr thresholds $threshold
      if {[string match SDFH* $base]} {
        dict incr flops $base
      }
    }
  }
  set threshold [lindex [lsort -stride 2 -index 1 -integer -decreasing $thresholds] 0]
  set flop [lindex [lsort -stride 2 -index 1 -integer -decreasing $flops] 0]
  set masters [dict create]
  foreach {kind base count} $spare_kinds {
    if {$kind eq "dff"} {
      set base $flop
    }
    set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$threshold]
    if {$master eq "NULL"} {
      error "no master ${base}_ASAP7_75t_$threshold for spare $kind"
    }
    dict set masters $kind $master
  }
  return $masters
}

# rows of equal span that follow each other make one rectangle
proc row_rectangles {} {
  set spans {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
  set rectangles {}
  set current {}
  foreach span [lsort -integer -index 2 [lsort -integer -index 1 [lsort -integer -index 0 $spans]]] {
    lassign $span left right bottom top
    set joined 0
    for {set index 0} {$index < [llength $rectangles]} {incr index} {
      lassign [lindex $rectangles $index] x0 y0 x1 y1
      if {$x0 == $left && $x1 == $right && $y1 == $bottom} {
        lset rectangles $index [list $x0 $y0 $x1 $top]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend rectangles [list $left $bottom $right $top]
    }
  }
  return $rectangles
}

# the fewest points on a regular grid that bring every point of the rectangle within the reach
proc rectangle_grid {rectangle reach} {
  lassign $rectangle x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set best {}
  for {set rows 1} {$rows <= 64} {incr rows} {
    set left [expr {$reach - $height / (2.0 * $rows)}]
    if {$left <= 0} {
      continue
    }
    set columns [expr {int(ceil($width / (2.0 * $left)))}]
    set count [expr {$columns * $rows}]
    if {$best eq "" || $count < [lindex $best 0]} {
      set best [list $count $columns $rows]
    }
  }
  lassign $best count columns rows
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {round($x0 + ($column + 0.5) * $width / $columns)}] \
        [expr {round($y0 + ($row + 0.5) * $height / $rows)}]]
    }
  }
  return $points
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Rectangles are taken largest first, and one gets a grid only if it holds a logic cell that the
# grids so far leave beyond the reach, so that slivers beside a larger rectangle and rows without
# logic get no cluster.
proc spare_grid {reach} {
  set reach [dbu $reach]
  set rectangles [lsort -command {apply {{first second} {
    lassign $first a0 b0 a1 b1
    lassign $second c0 d0 c1 d1
    expr {($c1 - $c0) * double($d1 - $d0) > ($a1 - $a0) * double($b1 - $b0) ? 1 : -1}
  }}} [row_rectangles]]
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_logic_cell $inst]} {
      lappend cells [cell_centre $inst]
    }
  }
  set points {}
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    set uncovered 0
    foreach cell $cells {
      lassign $cell x y
      if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
        continue
      }
      set nearest inf
      foreach point $points {
        set nearest [expr {min($nearest, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
      }
      if {$nearest > $reach} {
        set uncovered 1
        break
      }
    }
    if {$uncovered} {
      lappend points {*}[rectangle_grid $rectangle $reach]
    }
  }
  return $points
}

# the row that holds a point, and the point snapped to its sites
proc row_site {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set site [[$row getSite] getWidth]
      return [list [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}] [$box yMin] [$row getOrient]]
    }
  }
  error "no row holds the spare site at [microns $x] [microns $y]"
}

# the clock of the nearest register that a clock port drives directly
proc ungated_clocks {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set term [$inst findITerm CLK]
    if {$term eq "NULL" || [is_spare $inst] || [$term getNet] eq "NULL" || [llength [[$term getNet] getBTerms]] == 0} {
      continue
    }
    lappend registers [concat [cell_centre $inst] [list [$term getNet]]]
  }
  return $registers
}

proc nearest_clock {registers x y} {
  set best inf
  foreach register $registers {
    lassign $register rx ry net
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $best} {
      set best $distance
      set clock $net
    }
  }
  return $clock
}

# Each cluster takes two rows at its grid point, the flops and the low tie in the lower one and the
# gates and the high tie in the upper one, and legalization then moves them as little as it must.
proc insert_spares {reach share list_file} {
  global spare_kinds
  set block [ord::get_db_block]
  set masters [spare_masters]
  set registers [ungated_clocks]
  set points [spare_grid $reach]
  set file [open $list_file w]
  puts $file "# generated by flow/lib/spares.tcl: cluster, instance, master"
  set area 0
  set inserted 0
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [$row_height dy]
  set cluster 0
  foreach point $points {
    lassign $point x y
    set name [format spare_c%03d $cluster]
    set high [odb::dbNet_create $block ${name}_hi]
    set low [odb::dbNet_create $block ${name}_lo]
    set lower {}
    set upper {}
    foreach {kind base count} $spare_kinds {
      for {set index 0} {$index < $count} {incr index} {
        set master [dict get $masters $kind]
        set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
        puts $file "[format c%03d $cluster] [$inst getName] [$master getName]"
        incr inserted
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        switch $kind {
          tiehi {
            [$inst findITerm H] connect $high
            lappend upper $inst
          }
          tielo {
            [$inst findITerm L] connect $low
            lappend lower $inst
          }
          dff {
            foreach pin {D SE SI} {
              [$inst findITerm $pin] connect $low
            }
            [$inst findITerm CLK] connect [nearest_clock $registers $x $y]
            lappend lower $inst
          }
          default {
            foreach mterm [$master getMTerms] {
              if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                [$inst findITerm [$mterm getName]] connect $high
              }
            }
            lappend upper $inst
          }
        }
        if {$kind ne "dff"} {
          $inst setDoNotTouch 1
        }
      }
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    foreach group [list $lower $upper] offset {-1 0} {
      set width 0
      foreach inst $group {
        incr width [[$inst getMaster] getWidth]
      }
      set left [expr {$x - $width / 2}]
      lassign [row_site $left [expr {$y + $offset * $row_height + $row_height / 2}]] left bottom orient
      foreach inst $group {
        $inst setOrient $orient
        $inst setLocation $left $bottom
        $inst setPlacementStatus PLACED
        incr left [[$inst getMaster] getWidth]
      }
    }
    incr cluster
  }
  close $file

  set area [expr {$area / pow([$block getDbUnitsPerMicron], 2)}]
  set cell_area [standard_cell_area]
  set percent [expr {100.0 * $area / $cell_area}]
  puts [format "spares: %d clusters of %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells, %s" \
    $cluster $inserted $area $percent $cell_area \
    [join [lmap {kind master} $masters {list $kind [$master getName]}] {, }]]
  if {$percent < $share} {
    error [format "spares take %.2f%% of the standard cells, under the %.2f%% set" $percent $share]
  }
}

# every spare that was inserted must still be there, of the same master
proc check_spares {list_file} {
  if {![file exists $list_file]} {
    error "spare list $list_file is missing"
  }
  set block [ord::get_db_block]
  set expected 0
  set lost {}
  set file [open $list_file]
  while {[gets $file line] >= 0} {
    if {[string match #* $line]} {
      continue
    }
    lassign $line cluster name master
    incr expected
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      lappend lost $name
    }
  }
  close $file
  set present 0
  foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
      incr present
    }
  }
  puts "spares: $present present, $expected inserted, [llength $lost] lost"
  if {[llength $lost] > 0 || $present != $expected} {
    error "spares lost or changed: [lrange $lost 0 9]"
  }
}
