proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "port $name is missing or has no net"
  }
  return [$bterm getNet]
}

proc signal_inputs {master} {
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend inputs $mterm
    }
  }
  return $inputs
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# a constant source: a signal output and no signal input
proc is_tie {inst} {
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$outputs > 0 && [llength [signal_inputs [$inst getMaster]]] == 0}]
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL" && [[$inst getMaster] findMTerm QN] ne "NULL"} {
      lappend flops $inst
    }
  }
  return [lsort -command compare_names $flops]
}

proc compare_names {first second} {
  return [string compare [$first getName] [$second getName]]
}

# replace each flop by its scan twin, keeping name and connections
proc swap_scan_flops {twins enable_port {exclude {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $enable_port]
  set swapped 0
  set faults {}

  foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set excluded 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {$excluded || [[$inst getMaster] findMTerm SI] ne "NULL"} {
      continue
    }
    set twin NULL
    foreach {plain scan} $twins {
      if {[string match ${plain}x* $master]} {
        set twin [$db findMaster [string replace $master 0 [expr {[string length $plain] - 1}] $scan]]
      }
    }
    if {$twin eq "NULL"} {
      lappend faults "$name ($master)"
      continue
    }

    set connections {}
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL"} {
        lappend connections [[$term getMTerm] getName] [$term getNet]
      }
    }
    $inst rename "${name}__plain"
    set scan_inst [odb::dbInst_create $block $twin $name]
    odb::dbInst_destroy $inst
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable
    incr swapped
  }

  if {[llength $faults] > 0} {
    puts "flops without a scan twin: [lrange $faults 0 19]"
    error "[llength $faults] flops have no scan twin"
  }
  puts "scan swap: $swapped flops replaced by their scan twins"
  return $swapped
}

# chain k takes the k-th vertical strip of flops, north along its west half and back south along its east half
proc scan_chain_order {count} {
  set located {}
  foreach flop [scan_flops] {
    set box [$flop getBBox]
    lappend located [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set located [lsort -integer -index 1 $located]
  set total [llength $located]
  if {$total < $count} {
    error "$total scan flops cannot fill $count chains"
  }

  set chains {}
  set start 0
  for {set k 0} {$k < $count} {incr k} {
    set length [expr {$total / $count + ($k < $total % $count ? 1 : 0)}]
    set strip [lrange $located $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {$length / 2}]
    set north [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set order {}
    foreach entry [concat $north $south] {
      lappend order [lindex $entry 0]
    }
    lappend chains $order
  }
  return $chains
}

# the RTL ties each scan output low, through a buffer or directly
proc free_scan_output {port chain_end} {
  set block [ord::get_db_block]
  set net [port_net $port]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "$port has no driver to replace"
  }
  set driver_inst [$driver getInst]

  if {[is_tie $driver_inst]} {
    $driver disconnect
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${port}_buffer"]
    [$buffer findITerm A] connect $chain_end
    [$buffer findITerm Y] connect $net
    return
  }

  set inputs [signal_inputs [$driver_inst getMaster]]
  if {[string match BUF* [[$driver_inst getMaster] getName]] && [llength $inputs] == 1} {
    set input [$driver_inst findITerm [[lindex $inputs 0] getName]]
    set source [net_driver [$input getNet]]
    if {$source ne "NULL" && [is_tie [$source getInst]]} {
      $input disconnect
      $input connect $chain_end
      return
    }
  }
  error "$port is driven by [[$driver_inst getMaster] getName], not by the RTL's tie"
}

proc remove_unused_ties {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isCore] || ![is_tie $inst]} {
      continue
    }
    set used 0
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [llength [[$term getNet] getITerms]] + [llength [[$term getNet] getBTerms]] > 1} {
        set used 1
      }
    }
    if {!$used} {
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term isOutputSignal] && $net ne "NULL"} {
          $term disconnect
          if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
          }
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  if {[$term getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $term connect $net
  }
  return [$term getNet]
}

proc stitch_scan_chains {count input_port output_port chain_file} {
  set chains [scan_chain_order $count]
  set file [open $chain_file w]
  puts $file "# generated by flow/lib/scan.tcl: chain, position from the scan input, instance"

  for {set k 0} {$k < $count} {incr k} {
    set previous [port_net "$input_port\[$k\]"]
    set position 0
    foreach flop [lindex $chains $k] {
      set scan_input [$flop findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set previous [output_net $flop QN]
      puts $file "$k $position [$flop getName]"
      incr position
    }
    free_scan_output "$output_port\[$k\]" $previous
  }
  close $file

  set lengths {}
  foreach chain $chains {
    lappend lengths [llength $chain]
  }
  puts "scan stitch: $count chains of [join $lengths {, }] flops, [remove_unused_ties] unused tie cells removed"
}
