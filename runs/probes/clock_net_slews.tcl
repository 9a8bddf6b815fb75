# Probe of the release 1.2 record: the worst transition on every clock net at one corner, on a
# netlist with a given extraction, one line a net. Run by the layout tool with the environment of
# the layout metrics (flow/metrics/rules.mk) and METRICS_CORNER; the command is in the record.
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow metrics common.tcl]
load_timing [setting METRICS_CORNER]
set count 0
foreach net [get_nets *] {
  set pins [get_pins -quiet -of_objects $net]
  set clock 0
  foreach pin $pins {
    if {[sta::is_clock $pin]} {
      set clock 1
      break
    }
  }
  if {!$clock} {
    continue
  }
  puts [format "clock net %s %.2f %d" [get_full_name $net] [net_slew $net] [llength $pins]]
  incr count
}
if {$count == 0} {
  error "no clock net found"
}
puts "clock nets: $count"
