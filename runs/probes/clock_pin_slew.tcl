# Probe of the run record of release 1.1: the ten worst clock pins at one corner on sign-off's netlist
# and extraction, with the net, driver and load count of each. Run by the layout tool with the
# environment of the layout metrics (flow/metrics/rules.mk) plus PROBE_CORNER and, for TT,
# LANE_TYPICAL_LIB; the command is in runs/release_1100.rst. Slews print in the constraints' unit, ps.
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow metrics common.tcl]
set probe_corner [setting PROBE_CORNER]
if {$probe_corner eq "TT"} {
  dict set block_libs TT [list [input_file LANE_TYPICAL_LIB]]
}
load_timing $probe_corner
set rows {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "no slew at [get_full_name $pin]"
  }
  lappend rows [list $slew [get_full_name $pin]]
}
if {[llength $rows] == 0} {
  error "no clock pin found"
}
set rows [lsort -real -decreasing -index 0 $rows]
puts "clock pins at $probe_corner: [llength $rows]"
foreach row [lrange $rows 0 9] {
  lassign $row slew name
  set net [get_nets -of_objects [get_pins $name]]
  set driver ""
  set loads 0
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      incr loads
    }
  }
  if {$driver eq ""} {
    error "no driver on [get_full_name $net]"
  }
  puts [format "%.2f ps %s net %s driver %s (%s) loads %d" $slew $name [get_full_name $net] \
    [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name] $loads]
}
