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

# walks back from a clock pin through buffers and clock gates to the clock port
proc clock_port {term} {
  set net [$term getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

proc flop_location {flop} {
  set box [$flop getBBox]
  return [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain runs out and back so that both of its ends face the edge of the scan ports: with the
# ports on the south edge, north along the west half of its flops and south along the east half,
# with the ports on the west edge, east along the south half and west along the north half.
proc loop_order {located side} {
  switch $side {
    south {
      set half [expr {[llength $located] / 2}]
      set out [lsort -integer -increasing -index 2 [lrange [lsort -integer -index 1 $located] 0 [expr {$half - 1}]]]
      set back [lsort -integer -decreasing -index 2 [lrange [lsort -integer -index 1 $located] $half end]]
    }
    west {
      set ys [lsort -integer [lmap entry $located {lindex $entry 2}]]
      set middle [lindex $ys [expr {[llength $ys] / 2}]]
      set out {}
      set back {}
      foreach entry $located {
        if {[lindex $entry 2] < $middle} {
          lappend out $entry
        } else {
          lappend back $entry
        }
      }
      set out [lsort -integer -increasing -index 1 $out]
      set back [lsort -integer -decreasing -index 1 $back]
    }
    default {
      error "scan ports on the $side edge are not handled"
    }
  }
  return [lmap entry [concat $out $back] {lindex $entry 0}]
}

# chain k takes the k-th vertical strip of the flops
proc scan_chain_order {flops count side} {
  set located [lsort -integer -index 1 [lmap flop $flops {flop_location $flop}]]
  set total [llength $located]
  if {$total < $count} {
    error "$total scan flops cannot fill $count chains"
  }

  set chains {}
  set start 0
  for {set k 0} {$k < $count} {incr k} {
    set length [expr {$total / $count + ($k < $total % $count ? 1 : 0)}]
    lappend chains [loop_order [lrange $located $start [expr {$start + $length - 1}]] $side]
    incr start $length
  }
  return $chains
}

# Chains are filled clock by clock, in the order of the clock list ({port count ...}), so that no
# chain changes clock and none needs a lockup latch.
proc clock_chains {clocks side} {
  set groups [dict create]
  foreach {port count} $clocks {
    dict set groups $port {}
  }
  foreach flop [scan_flops] {
    set port [clock_port [$flop findITerm CLK]]
    if {![dict exists $groups $port]} {
      error "scan flop [$flop getName] is clocked from '$port', which has no chain"
    }
    dict lappend groups $port $flop
  }

  set chains {}
  foreach {port count} $clocks {
    lappend chains {*}[scan_chain_order [dict get $groups $port] $count $side]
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

proc stitch_scan_chains {clocks side input_port output_port chain_file} {
  set chains [clock_chains $clocks $side]
  set count [llength $chains]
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

  set lengths [lmap chain $chains {llength $chain}]
  set clock_names [join [dict keys $clocks] { and }]
  puts "scan stitch: $count chains of [join $lengths {, }] flops on $clock_names, [remove_unused_ties] unused tie cells removed"
}
