proc is_filler {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]}]
}

# standard cells with taps, no fill or decap
proc standard_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![is_filler $master]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  return [expr {$area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
}

# the rows cover the core less the macros and their keep-outs
proc row_area {} {
  set area 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + double([$box dx]) * [$box dy]}]
  }
  return [expr {$area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
}

proc count_cells {} {
  set cells 0
  set taps 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
    } elseif {[$master isCore] && ![is_filler $master]} {
      incr cells
    }
  }
  return [list $cells $taps]
}

proc report_stage {stage} {
  global build_dir
  file mkdir $build_dir/reports
  set cell_area [standard_cell_area]
  set rows [row_area]
  lassign [count_cells] cells taps

  set summary [format "%s: %d cells and %d taps, cell area %.1f um2, row area %.1f um2, utilization %.1f%%" \
    $stage $cells $taps $cell_area $rows [expr {100.0 * $cell_area / $rows}]]
  puts $summary

  set report $build_dir/reports/$stage.rpt
  set file [open $report w]
  puts $file $summary
  close $file
  report_design_area >> $report
  report_tns -digits 1 >> $report
  report_wns -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $report
  puts "timing at $stage: [format {WNS %.1f ps, TNS %.1f ps} [sta::worst_slack -max] [sta::total_negative_slack -max]],\
 [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and\
 [sta::max_fanout_violation_count] fanout violations"
}
