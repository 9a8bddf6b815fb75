set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/pte_top/setup.tcl
foreach library {design checks reports scan} {
  source $flow_dir/lib/$library.tcl
}

read_design $::env(FLOW_NETLIST) $::env(FLOW_SDC)

# lane queries
set block [ord::get_db_block]
set lanes [lsort -command compare_names [block_macros]]
if {[llength $lanes] != $lane_count} {
  error "the top needs $lane_count lanes, found [llength $lanes]"
}
foreach lane $lanes {
  if {[[$lane getMaster] getName] ne $lane_master || ![regexp {^u_lane\d$} [$lane getName]]} {
    error "unexpected block [$lane getName] of [[$lane getMaster] getName]"
  }
}
set lane_width [microns [[[lindex $lanes 0] getMaster] getWidth]]
set lane_height [microns [[[lindex $lanes 0] getMaster] getHeight]]
foreach library [[ord::get_db] getLibs] {
  if {[$library findSite $site] ne "NULL"} {
    set row_site [$library findSite $site]
  }
}
set row_pitch [microns [$row_site getHeight]]
set site_width [microns [$row_site getWidth]]
check_constraints

# outline
# Four lanes a row, with the port column between lanes 1 and 2 and a channel beside each pair.
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
set lane_x [list 0.0]
lappend lane_x [snap_up [expr {$lane_width + $channel_width}] $lane_step]
lappend lane_x [snap_up [expr {[lindex $lane_x 1] + $lane_width + $port_column_width}] $lane_step]
lappend lane_x [snap_up [expr {[lindex $lane_x 2] + $lane_width + $channel_width}] $lane_step]
set north_y [snap_up [expr {$lane_height + $spine_height}] $row_pitch]
set die_width [snap_up [expr {[lindex $lane_x 3] + $lane_width}] $site_width]
set die_height [snap_up [expr {$north_y + $lane_height}] $row_pitch]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# The outermost rows would put their rails half outside the die, where no via reaches them.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] == [dbu $die_height]} {
    odb::dbRow_destroy $row
  }
}

# lanes
# The south row is mirrored so that every lane's pin edge faces the spine.
foreach lane $lanes {
  regexp {(\d)$} [$lane getName] -> index
  set x [lindex $lane_x [expr {$index % 4}]]
  if {$index < 4} {
    place_macro -macro_name [$lane getName] -location [list $x 0] -orientation MX -exact
  } else {
    place_macro -macro_name [$lane getName] -location [list $x $north_y] -orientation R0 -exact
  }
  $lane setPlacementStatus FIRM
  set box [$lane getBBox]
  if {[$box xMin] % [dbu $site_width] != 0 || [$box yMin] % [dbu $row_pitch] != 0} {
    error "[$lane getName] is off the placement grid"
  }
}
check_macros

# taps, with the rows cut back around the lanes
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $lane_halo -halo_width_y $lane_halo

# channels hold buffers only
set channels [list \
  [expr {[lindex $lane_x 0] + $lane_width}] [lindex $lane_x 1] \
  [expr {[lindex $lane_x 2] + $lane_width}] [lindex $lane_x 3]]
foreach {left right} $channels {
  create_blockage -region [list $left 0 $right $lane_height] -soft
  create_blockage -region [list $left $north_y $right $die_height] -soft
}

# south pins
# The port column between lanes 1 and 2 takes the fill, point and result pins in the front end's order,
# west to east, on alternate layers.
set south_pins {}
foreach port {fill point result} {
  lappend south_pins ${port}_valid ${port}_ready
  if {$port eq "point"} {
    for {set bit 0} {$bit < 3} {incr bit} {
      lappend south_pins "point_lane\[$bit\]"
    }
  }
  set width [expr {$port eq "fill" ? 128 : 64}]
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend south_pins "${port}_data\[$bit\]"
  }
}

set column_left [expr {[lindex $lane_x 1] + $lane_width}]
set column_right [lindex $lane_x 2]
set pin_step [expr {($column_right - $column_left - 2 * $south_pin_margin) / ([llength $south_pins] - 1)}]
set index 0
foreach port $south_pins {
  set layer [lindex $south_pin_layers [expr {$index % 2}]]
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
  set x [expr {$column_left + $south_pin_margin + $index * $pin_step}]
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set track [expr {$origin + round(([dbu $x] - $origin) / double($step)) * $step}]
  place_pin -pin_name $port -layer $layer -location [list [microns $track] 0] -force_to_die_boundary
  incr index
}

# west pins
# The register, clock, reset and scan pins stay within the spine's height.
set west_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $south_pins} {
    lappend west_pins [$bterm getName]
  }
}
set spine_bottom [expr {$lane_height + $lane_halo}]
set spine_top [expr {$north_y - $lane_halo}]

# The pin placer orders the west pins by the netlist, so a build that must keep another build's
# slot, such as a speed grade, copies each west pin's shape from that build's floorplan instead.
proc copy_pins {def names} {
  set block [ord::get_db_block]
  set file [open $def]
  set text [read $file]
  close $file
  set copied 0
  foreach name $names {
    set pattern "\n\\s+- [string map {[ \\[ ] \\]} $name] \\+ NET \[^;\]*?\\+ LAYER (\\S+) \\( (-?\\d+) (-?\\d+) \\) \\( (-?\\d+) (-?\\d+) \\)\\s+\\+ PLACED \\( (-?\\d+) (-?\\d+) \\) N ;"
    if {![regexp $pattern $text match layer left bottom right top x y]} {
      error "pin $name has no placed shape facing north in $def"
    }
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {$x + $left}] [expr {$y + $bottom}] \
      [expr {$x + $right}] [expr {$y + $top}]
    $bpin setPlacementStatus PLACED
    incr copied
  }
  return $copied
}

set_io_pin_constraint -pin_names $west_pins -region left:$spine_bottom-$spine_top

# The pins keep clear of each pair of M6 straps, which reaches the west edge, by two tracks.
set excluded {}
dict with m6_straps {
  set pair [expr {2 * $width + $spacing}]
  set clearance [expr {2 * [microns [[[ord::get_db_tech] findLayer M6] getPitch]]}]
  for {set centre $offset} {$centre - $width / 2 < $spine_top} {set centre [expr {$centre + $pitch}]} {
    set low [expr {$centre - $width / 2 - $clearance}]
    set high [expr {$centre - $width / 2 + $pair + $clearance}]
    if {$high > $spine_bottom && $low < $spine_top} {
      lappend excluded -exclude [format "left:%.3f-%.3f" $low $high]
    }
  }
}
if {[info exists ::env(PIN_SOURCE)] && $::env(PIN_SOURCE) ne ""} {
  puts "pins: [copy_pins $::env(PIN_SOURCE) $west_pins] west pins copied from $::env(PIN_SOURCE)"
} else {
  place_pins -hor_layers $west_pin_layers -ver_layers $south_pin_layers {*}$excluded
}

puts [format "outline: die %.3f x %.3f um, lanes %.3f x %.3f um" $die_width $die_height $lane_width $lane_height]
puts [format "spacing: channels %.3f um, port column %.3f um, spine %.3f um" \
  [expr {[lindex $lane_x 1] - $lane_width}] [expr {$column_right - $column_left}] [expr {$north_y - $lane_height}]]
puts [format "pins: %d south at %.3f um steps, %d west, %d bands of the west edge left to the M6 straps" \
  [llength $south_pins] $pin_step [llength $west_pins] [expr {[llength $excluded] / 2}]]

# scan flops
swap_scan_flops $scan_twins $scan_enable_port $synchronizers

# regions
# Each lane's register bank stands in the spine beside that lane's pins, and the middle of the spine
# holds the reduction's column stage between the two banks of each lane column and, west of lane
# column 0, the register slave. The sequencer stands just west of the port column, where the fill
# bus register and the reduction's centre
# stand where the port column meets the spine, and the port registers in the lower half of the port
# column. A region keeps all other cells out, so the regions leave free room along the spine and the
# west edge for the buffers of nets that pass them.
# The regions are made after the scan swap, which replaces the flops.
set pin_xs {}
foreach mterm [[[lindex $lanes 0] getMaster] getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set box [$mterm getBBox]
    lappend pin_xs [microns [$box xMin]] [microns [$box xMax]]
  }
}
set pin_low [expr {[tcl::mathfunc::min {*}$pin_xs] - $bank_margin}]
set pin_high [expr {[tcl::mathfunc::max {*}$pin_xs] + $bank_margin}]

set region_boxes {}
foreach lane $lanes {
  regexp {(\d)$} [$lane getName] -> index
  set x [lindex $lane_x [expr {$index % 4}]]
  if {$index < 4} {
    set box [list [expr {$x + $pin_low}] $spine_bottom [expr {$x + $pin_high}] [expr {$spine_bottom + $bank_depth}]]
  } else {
    set box [list [expr {$x + $pin_low}] [expr {$spine_top - $bank_depth}] [expr {$x + $pin_high}] $spine_top]
  }
  lappend region_boxes bank_$index $box [lmap pattern $bank_patterns {format $pattern $index}]
}
for {set column 0} {$column < 4} {incr column} {
  set centre [expr {[lindex $lane_x $column] + $lane_width / 2}]
  set box [list [expr {$centre - $column_width / 2}] [expr {$spine_bottom + $bank_depth}] \
    [expr {$centre + $column_width / 2}] [expr {$spine_top - $bank_depth}]]
  lappend region_boxes column_$column $box [lmap pattern $column_patterns {format $pattern $column $column}]
}
lappend region_boxes junction [list $column_left $spine_bottom $column_right $spine_top] $junction_patterns
lappend region_boxes sequencer [list [expr {$column_left - 1.0 - $sequencer_width}] [expr {$spine_bottom + $bank_depth}] \
  [expr {$column_left - 1.0}] [expr {$spine_top - $bank_depth}]] $sequencer_patterns
lappend region_boxes port_column [list $column_left 0 $column_right [expr {$port_column_share * $lane_height}]] \
  $port_column_patterns
lassign $west_end_span west_left west_right
lappend region_boxes west_end [list $west_left [expr {$spine_bottom + $bank_depth}] $west_right \
  [expr {$spine_top - $bank_depth}]] $west_end_patterns

proc first_region {name region_boxes} {
  foreach {region box patterns} $region_boxes {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $region
      }
    }
  }
  return ""
}

set members [dict create]
foreach inst [$block getInsts] {
  set region [first_region [string map {\\ {}} [$inst getName]] $region_boxes]
  if {$region ne ""} {
    dict lappend members $region $inst
  }
}

# Logic joins a region when every load it drives is in that region, so that each region holds the
# input cones of its registers and the free room is left to cells that several regions share.
proc load_region {inst assigned} {
  set region ""
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
      continue
    }
    if {[llength [[$term getNet] getBTerms]] > 0} {
      return ""
    }
    foreach load [[$term getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set name [[$load getInst] getName]
      if {![dict exists $assigned $name]} {
        return ""
      }
      if {$region eq ""} {
        set region [dict get $assigned $name]
      } elseif {[dict get $assigned $name] ne $region} {
        return ""
      }
    }
  }
  return $region
}

proc input_drivers {inst} {
  set drivers {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      set driver [net_driver [$term getNet]]
      if {$driver ne "NULL"} {
        lappend drivers [$driver getInst]
      }
    }
  }
  return $drivers
}

set assigned [dict create]
set pending {}
dict for {region insts} $members {
  foreach inst $insts {
    dict set assigned [$inst getName] $region
    lappend pending {*}[input_drivers $inst]
  }
}
set cones 0
for {set next 0} {$next < [llength $pending]} {incr next} {
  set inst [lindex $pending $next]
  set master [$inst getMaster]
  if {[dict exists $assigned [$inst getName]] || ![$master isCore] || [$master isSequential]} {
    continue
  }
  set region [load_region $inst $assigned]
  if {$region ne ""} {
    dict set assigned [$inst getName] $region
    dict lappend members $region $inst
    lappend pending {*}[input_drivers $inst]
    incr cones
  }
}
puts "regions: $cones logic cells join the region of their loads"

foreach {name box patterns} $region_boxes {
  if {![dict exists $members $name]} {
    error "region $name: no instance matches [join $patterns {, }]"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  foreach inst [dict get $members $name] {
    $region addInst $inst
  }
  puts [format "region %s: %d cells in {%s} um" $name [llength [dict get $members $name]] \
    [join [lmap value $box {format %.3f $value}]]]
}

report_stage 1_floorplan
save_stage 1_floorplan
