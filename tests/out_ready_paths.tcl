# ------------------------------------------------------------------
# out_ready_paths.tcl   Flat paths from the out_ready port
# ------------------------------------------------------------------

set ::env(FLAT_SETUP_ONLY) 1
source tests/flat_timing.tcl

# out_ready reaches every lane's egress port register and status gates
# without a register (design review row P1), so its paths are reported
# on their own: setup at SS and hold at FF.
set failed 0
foreach {corner side name} {ss max setup ff min hold} {
  set report $::env(REPORT_PREFIX).$name.rpt
  report_checks -from [get_ports out_ready] -path_delay $side -corner $corner -group_path_count 5 -digits 1 > $report
  set text [read [set file [open $report]]][close $file]
  set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text]
  set endpoints [regexp -all -inline -line {^Endpoint: (\S+)} $text]
  if {[llength $slacks] == 0} {
    puts "out_ready $mode $corner $name: no path found"
    set failed 1
    continue
  }
  puts [format "out_ready %s %s %s: worst slack %s ps to %s" $mode $corner $name [lindex $slacks 1] [lindex $endpoints 1]]
}
exit $failed
