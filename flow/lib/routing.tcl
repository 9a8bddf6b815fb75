# violations in the router's report, by type
proc report_routing {stage drc_report} {
  set counts [dict create]
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^\s*violation type:\s*(.+)$} $line -> type]} {
        dict incr counts [string trim $type]
      }
    }
    close $file
  }
  set total [tcl::mathop::+ 0 {*}[dict values $counts]]
  set kinds [join [lmap {type count} $counts {format "%d %s" $count $type}] ", "]
  puts "routing at $stage: $total router violations[expr {$total > 0 ? " ($kinds)" : ""}]"
  return $total
}
