set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/pte_top/setup.tcl
source $flow_dir/lib/design.tcl
source $flow_dir/lib/checks.tcl

# lane contents
# The abstract shows a lane as an empty box, so the placed lane's macros and cells are copied into
# every lane of the picture, mirrored with the lane. Taps are left out.
set input [open $::env(LANE_DEF)]
set cells {}
set masters {}
set inside 0
while {[gets $input line] >= 0} {
  if {[regexp {^DIEAREA \( \S+ \S+ \) \( \S+ (\S+) \)} $line -> lane_height]} {
    continue
  }
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)} $line -> name master x y orientation]} {
    if {![string match TAPCELL* $master]} {
      lappend cells [list $name $master $x $y $orientation]
      dict set masters $master 1
    }
  }
}
close $input

read_lefs
set db [ord::get_db]
foreach master [dict keys $masters] {
  if {[$db findMaster $master] eq "NULL"} {
    read_lef $platform_dir/lef/$master.lef
  }
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

set def_orientations {N R0 S R180 FN MY FS MX}
set mirrored {R0 MX MX R0 MY R180 R180 MY}
set lanes [block_macros]
foreach lane $lanes {
  lassign [$lane getLocation] lane_x lane_y
  set flip [expr {[$lane getOrient] eq "MX"}]
  foreach cell $cells {
    lassign $cell name master_name x y orientation
    set master [$db findMaster $master_name]
    set orient [dict get $def_orientations $orientation]
    if {$flip} {
      set orient [dict get $mirrored $orient]
      set y [expr {$lane_height - $y - [$master getHeight]}]
    }
    set inst [odb::dbInst_create $block $master "[$lane getName]/$name"]
    $inst setOrient $orient
    $inst setLocation [expr {$lane_x + $x}] [expr {$lane_y + $y}]
    $inst setPlacementStatus PLACED
  }
}
puts "lane contents: [llength $cells] cells in each of [llength $lanes] lanes"

# cells, lanes and pins, without the supply grid
proc draw_placement {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Regions" visible true
  save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
}

# The drawing commands work only inside the viewer, which is opened without a window here.
file delete $::env(IMAGE_PNG)
gui::show draw_placement false
if {![file exists $::env(IMAGE_PNG)]} {
  error "no image written to $::env(IMAGE_PNG)"
}
