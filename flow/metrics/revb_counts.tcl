source [file join [file dirname [info script]] common.tcl]

# Revision B limits, counted at one corner a session. The counts are recorded, not judged, so their
# lines always pass. The worst clock net is judged against the clock limit, which holds in every
# revision, because sign-off's electrical check holds the pins of a propagated tree to the data
# limit only.
# Under revision A's constraints, whose 5 ps of hold uncertainty is already in the slack, B's 10 ps
# asks for 5 ps more; under B's own constraints for nothing more.
set hold_target [setting REVB_HOLD_EXTRA 5.0]
if {![string is double -strict $hold_target] || $hold_target < 0} {
  error "REVB_HOLD_EXTRA is $hold_target, not a number of ps at least 0"
}
set data_limit 120.0
set clock_limit 100.0

set corner [setting METRICS_CORNER]
if {$corner ni {SS FF}} {
  error "METRICS_CORNER is $corner, not SS or FF"
}
set gap [setting HOLD_GAP 0]
if {![string is double -strict $gap] || $gap < 0} {
  error "HOLD_GAP is $gap, not a number of ps at least 0"
}
load_timing $corner

# hold endpoints
# An endpoint can end paths of several groups, so endpoints are counted by pin.
set hold_limit [expr {$hold_target + $gap}]
set short {}
foreach end [find_timing_paths -path_delay min -slack_max $hold_limit -group_path_count 10000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint] {
  if {[$end slack] * 1e12 < $hold_limit} {
    dict set short [get_full_name [$end pin]] 1
  }
}
puts [format "hold: endpoints below %.1f ps, %.1f ps for revision B's uncertainty plus a flat-to-block gap of %.1f ps" \
  $hold_limit $hold_target $gap]

# transitions
set data_over 0
set clock_over 0
set nets 0
set clock_nets 0
set worst_data 0.0
set worst_clock 0.0
foreach net [get_nets *] {
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] == 0} {
    continue
  }
  incr nets
  set slew [net_slew $net]
  set clock 0
  foreach pin $pins {
    if {[sta::is_clock $pin]} {
      set clock 1
      break
    }
  }
  if {$clock} {
    incr clock_nets
    set worst_clock [expr {max($worst_clock, $slew)}]
    if {$slew > $clock_limit} {
      incr clock_over
    }
  } else {
    set worst_data [expr {max($worst_data, $slew)}]
    if {$slew > $data_limit} {
      incr data_over
    }
  }
}
puts [format "transition: %d nets, %d of them clock nets, worst %.1f ps on data and %.1f ps on clock nets" \
  $nets $clock_nets $worst_data $worst_clock]

metric revb_hold_endpoints_$corner [dict size $short] record 1
metric revb_data_slew_nets_$corner $data_over record 1
metric revb_clock_slew_nets_$corner $clock_over record 1
metric clock_net_slew_ps_$corner [format %.1f $worst_clock] $clock_limit [expr {$worst_clock <= $clock_limit}]
finish
