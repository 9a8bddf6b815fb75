# hardened blocks come last, as block_lefs names them
proc read_lefs {} {
  global platform_dir vt_flavors macro_masters block_lefs
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  foreach lef $block_lefs {
    read_lef $lef
  }
}

# block_libs gives each hardened block's timing views by corner
proc liberty_files {} {
  global platform_dir vt_flavors corner macro_masters block_libs
  set dir $platform_dir/lib/NLDM
  set files {}
  foreach flavor $vt_flavors {
    set vt ${flavor}VT
    lappend files $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach master $macro_masters {
    lappend files $dir/$master.lib
  }
  if {[llength $block_libs] > 0} {
    if {![dict exists $block_libs $corner]} {
      error "no timing view of the hardened blocks at corner $corner"
    }
    lappend files {*}[dict get $block_libs $corner]
  }
  return $files
}

proc read_libraries {} {
  foreach file [liberty_files] {
    if {![file exists $file]} {
      error "liberty file $file is missing"
    }
    read_liberty $file
  }
}

# every get_* of the constraints must match something
proc read_constraints {file} {
  set finders {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
  set ::unmatched_queries {}
  foreach finder $finders {
    rename ::$finder ::strict_$finder
    proc ::$finder {args} [string map [list FINDER $finder] {
      set found [::strict_FINDER {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::unmatched_queries "FINDER $args"
      }
      return $found
    }]
  }

  set failed [catch {read_sdc $file} message]

  foreach finder $finders {
    rename ::$finder {}
    rename ::strict_$finder ::$finder
  }
  if {$failed} {
    error "reading $file failed: $message"
  }
  if {[llength $::unmatched_queries] > 0} {
    foreach query $::unmatched_queries {
      puts "unmatched in $file: $query"
    }
    error "[llength $::unmatched_queries] constraint queries in $file match nothing"
  }
}

proc set_layout_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

proc set_layout_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc read_design {netlist sdc} {
  global design dont_use_cells
  read_lefs
  read_libraries
  read_verilog $netlist
  link_design $design
  read_constraints $sdc
  set_dont_use $dont_use_cells
  set_layout_parasitics
}

# stages
proc stage_path {stage extension} {
  global build_dir
  return $build_dir/$stage.$extension
}

# taps, fill and decap have no signal pin and stay out of the netlist
proc physical_masters {} {
  set names {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
          incr signals
        }
      }
      if {[$master isCore] && $signals == 0} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

proc save_stage {stage} {
  global spare_cells build_dir
  # spares are inserted at placement
  if {[info exists spare_cells] && $spare_cells && [string index $stage 0] >= 3} {
    check_spares $build_dir/spares.txt
  }
  write_db [stage_path $stage odb]
  write_def [stage_path $stage def]
  write_verilog -remove_cells [physical_masters] [stage_path $stage v]
  write_sdc [stage_path $stage sdc]
}

# every corner's libraries, each under a timing corner of the same name
proc read_corner_libraries {corners} {
  global corner
  set own $corner
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [liberty_files] {
      if {![file exists $file]} {
        error "liberty file $file is missing"
      }
      read_liberty -corner $corner $file
    }
  }
  set corner $own
}

# with a list of corners, the stage is timed at all of them at once
proc restore_stage {stage sdc {corners {}}} {
  global dont_use_cells
  if {[llength $corners] > 0} {
    read_corner_libraries $corners
  } else {
    read_libraries
  }
  read_db [stage_path $stage odb]
  read_constraints $sdc
  set_dont_use $dont_use_cells
  set_layout_parasitics
  set_layout_layers
}

source [file join [file dirname [file normalize [info script]]] spares.tcl]
