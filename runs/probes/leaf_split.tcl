# Probe of the release 1.2 record: the leaf split of the clock tree stage on the 1.1 GHz grade's
# clock tree, whose leaf of 64 point data registers stands on one BUFx12. The grade's layout is not
# changed: the split is made in memory on its saved tree, and the worst clock pin of each split net
# is read before and after on placement estimates at SS. Run by the layout tool from the
# repository's root with the grade's top environment (flow/pte_top/rules.mk) and PROBE_LIMIT.
set flow_dir [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow]
source $flow_dir/pte_top/setup.tcl
foreach library {design checks reports scan clock repair regions} {
  source $flow_dir/lib/$library.tcl
}
set ::clock_tree_built 1
restore_stage 4_cts $::env(FLOW_SDC) {SS}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc leaf_counts {clock} {
  set leaves [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    dict lappend leaves [[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getName] $pin
  }
  return $leaves
}

proc worst_slew {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
}

set limit $::env(PROBE_LIMIT)
set large {}
dict for {name pins} [leaf_counts clk] {
  if {[llength $pins] > $limit} {
    lappend large $name
    puts [format "before: %s, %d registers, worst clock pin %.1f ps" $name [llength $pins] [worst_slew $pins]]
  }
}
if {[llength $large] == 0} {
  error "no leaf of clk over $limit registers"
}
split_register_leaves clk $limit
estimate_parasitics -placement
dict for {name pins} [leaf_counts clk] {
  foreach found $large {
    if {$name eq $found || [string match ${found}_split_* $name]} {
      puts [format "after: %s, %d registers, worst clock pin %.1f ps" $name [llength $pins] [worst_slew $pins]]
    }
  }
}
