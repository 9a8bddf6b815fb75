set metrics_dir [file dirname [file normalize [info script]]]
set flow_dir [file dirname $metrics_dir]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  error "$name is not set"
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path]} {
    error "$name: $path is missing"
  }
  return $path
}

set level [setting METRICS_LEVEL]
if {$level ni {lane top}} {
  error "METRICS_LEVEL is $level, not lane or top"
}
source $flow_dir/pte_$level/setup.tcl
source $flow_dir/lib/design.tcl

# The top's setup names the lane's views at SS and FF only, so the typical view comes from
# LANE_TYPICAL_LIB. Without it the top has no view at TT and its timing fails.
if {[llength $block_libs] > 0 && ![dict exists $block_libs TT] && [info exists ::env(LANE_TYPICAL_LIB)]} {
  dict set block_libs TT [list $::env(LANE_TYPICAL_LIB)]
}

# one line a figure, and any FAIL fails the script
set failures 0
proc metric {name value limit ok} {
  puts "metric $name $::level $value $limit [expr {$ok ? "pass" : "FAIL"}]"
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  if {$::failures > 0} {
    puts "$::failures metrics of $::design failed"
    exit 1
  }
}

proc load_layout {} {
  global design
  read_lefs
  read_def [input_file METRICS_DEF]
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $design} {
    error "[setting METRICS_DEF] holds no block named $design"
  }
  return $block
}

# cell kinds
# Taps, fill and decap have no signal pin. Macros and lanes are blocks, not standard cells.
proc cell_kind {master} {
  if {![$master isCore]} {
    return block
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return logic
    }
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    return tap
  }
  return fill
}

proc master_area {master} {
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $scale / $scale}]
}

# standard-cell area with taps, without fill and decap
proc standard_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[cell_kind $master] in {logic tap}} {
      set area [expr {$area + [master_area $master]}]
    }
  }
  return $area
}

# timing at one corner
# The netlist is a Verilog file or a DEF, and the parasitics a SPEF or the word placement, which
# estimates them from the placed DEF. Only a SPEF counts the clock tree as built.
proc load_timing {corner} {
  global design
  set netlist [input_file METRICS_NETLIST]
  set parasitics [setting METRICS_SPEF]
  set sdc [input_file METRICS_SDC]
  if {$parasitics ne "placement"} {
    set parasitics [input_file METRICS_SPEF]
  }

  set ::corner $corner
  read_lefs
  read_libraries
  if {[string match *.def $netlist]} {
    read_def $netlist
  } else {
    read_verilog $netlist
    link_design $design
  }
  if {[ord::get_db_block] eq "NULL" || [[ord::get_db_block] getName] ne $design} {
    error "$netlist holds no design named $design"
  }

  set_layout_parasitics
  if {$parasitics eq "placement"} {
    read_constraints $sdc
    estimate_parasitics -placement
  } else {
    read_spef $parasitics
    check_annotation $parasitics
    set ::clock_tree_built 1
    read_constraints $sdc
    set_propagated_clock [all_clocks]
  }
  puts "timing of $design at $corner: $netlist with parasitics from $parasitics"
}

# A SPEF that misses connected nets fails, and unconnected outputs are let through.
proc check_annotation {spef} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set missing 0
  foreach line [lrange [split $text "\n"] 1 end] {
    set name [string map {\[ \\[ \] \\] * \\* ? \\?} [string trim $line]]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {[llength $driver] == 0} {
      set driver [get_ports -quiet $name]
    }
    if {[llength $driver] == 0} {
      incr missing
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr missing
    }
  }
  if {$missing > 0} {
    error "$missing connected nets have no parasitics in $spef"
  }
}

# worst transition on a net's pins and ports, in ps
proc net_slew {net} {
  set worst 0.0
  foreach object [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
    set slew [get_property $object slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
