set options [dict create blackbox {} macros {} resets {} threads 1 {*}$argv]
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out

# libraries
# the standard cells come first, because the first library sets the units
set_thread_count [dict get $options threads]
read_liberty {*}[dict get $options libs] {*}[dict get $options macros]

# cells
# DFFHQx4 and DFFLQx4 have no scan twin, and the scan flops are swapped in during layout
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF*}

# registers
# every register of the text keeps its own flop and polarity, so that equivalence and sign-off can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
if {[llength [dict get $options resets]]} {
  set_reset_inputs [dict get $options resets]
}
set read_options [list -top $top]
foreach box [dict get $options blackbox] {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}[dict get $options sources]
link_design $top

# the clock gate wrapper names its cell u_icg, and a gate that is always enabled would be removed unless held
set gates [get_cells -hierarchical *.u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff [dict get $options sdc]

synthesize -stages $out/stages

# results
write_netlist $out/$top.v
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 4 > $out/paths.txt
report_cell_usage -flat > $out/cell_usage.txt
report_self_check > $out/self_check.txt

# counts
set macro_names [dict get $options blackbox]
foreach lib [dict get $options macros] {
  lappend macro_names [file rootname [file tail $lib]]
}
set cells 0
set flops 0
set macros 0
set slvt 0
set usage [open $out/cell_usage.txt]
foreach line [split [read $usage] \n] {
  if {![regexp {^\s+(\d+)\s+[\d.]+\s+(\S+)$} $line -> count cell] || $cell eq "cells"} continue
  if {$cell in $macro_names} {
    incr macros $count
    continue
  }
  incr cells $count
  if {[string match {DFF*} $cell] || [string match {SDF*} $cell]} {
    incr flops $count
  }
  if {[string match {*_ASAP7_75t_SL} $cell]} {
    incr slvt $count
  }
}
close $usage
set counts [open $out/counts.txt w]
puts $counts "cells $cells"
puts $counts "flops $flops"
puts $counts "macros $macros"
puts $counts [format "slvt %d %.1f%%" $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
puts $counts "worst_slack_ps [worst_slack -max]"
set estimate [open $out/estimate.txt]
set slacks [regexp -all -inline {slack (-?[\d.]+)} [read $estimate]]
close $estimate
if {[llength $slacks]} {
  puts $counts "estimated_slack_ps [tcl::mathfunc::min {*}[lmap {match value} $slacks {set value}]]"
}
close $counts
