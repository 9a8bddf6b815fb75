source [file join [file dirname [info script]] common.tcl]

# Sign-off holds only the register clock pins to 60 ps at TT. The clock gates' CLK pins are held to
# the same limit here, because a slow gate input slows every register behind the gate.
set limit 60.0

# a placement estimate has ideal clocks and no tree to read
if {[setting METRICS_SPEF] eq "placement"} {
  error "METRICS_SPEF is placement, and the clock pins are read on extracted routes only"
}
load_timing TT
set block [ord::get_db_block]

# register clock pins
# The timer counts the SRAM macros and the lanes as registers. They are hardened blocks and are
# left out.
set registers {}
set blocks 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name [get_cells -of_objects $pin]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "register $name is not in the block"
  }
  if {[cell_kind [$inst getMaster]] eq "block"} {
    incr blocks
    continue
  }
  lappend registers $pin
}

# clock gate pins
set gates {}
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  set clock {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      lappend clock $pin
    }
  }
  if {[llength $clock] != 1} {
    error "clock gate [get_full_name $cell] has no CLK pin"
  }
  lappend gates {*}$clock
}
if {[llength $registers] == 0 || [llength $gates] == 0} {
  error "$design holds [llength $registers] register and [llength $gates] clock gate clock pins"
}

# worst pin of a list, the worse of rise and fall, in ps
proc worst_pin {pins} {
  set worst 0.0
  set name ""
  foreach pin $pins {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {![string is double -strict $slew]} {
        error "no transition at [get_full_name $pin]"
      }
      if {$slew > $worst} {
        set worst $slew
        set name [get_full_name $pin]
      }
    }
  }
  return [list $worst $name]
}

lassign [worst_pin $registers] worst worst_name
lassign [worst_pin $gates] worst_gate worst_gate_name
if {$worst_gate > $worst} {
  set worst $worst_gate
  set worst_name $worst_gate_name
}
puts [format "clock pins: %d register and %d clock gate pins at TT, %d block pins left out, worst %.1f ps at %s, worst gate %.1f ps at %s" \
  [llength $registers] [llength $gates] $blocks $worst $worst_name $worst_gate $worst_gate_name]
metric clock_pin_slew_ps_TT [format %.1f $worst] $limit [expr {$worst <= $limit}]
finish
