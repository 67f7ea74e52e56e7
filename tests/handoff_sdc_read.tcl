# ------------------------------------------------------------------
# handoff_sdc_read.tcl   Hand-off SDC read on its own
# ------------------------------------------------------------------

foreach lib $::env(READ_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(READ_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(READ_DESIGN)

# Nothing from the project is sourced first, so a procedure, variable
# or file that the written constraints still need stops the read.
sta::redirect_string_begin
set failed [catch {read_sdc $::env(READ_SDC)} message]
set output [string trim [sta::redirect_string_end]]
if {$failed} {
  puts "handoff_sdc_read: $::env(READ_SDC) stopped: $message FAIL"
  exit 1
}

# The kit's fast RVT library lacks a timing group on four XOR and XNOR
# arcs (STA-1122), which says nothing of the constraints.
set warnings [lsearch -all -inline -regexp [split $output "\n"] {(?i)warning|error}]
set warnings [lsearch -all -inline -not $warnings *STA-1122*]
if {[llength $warnings]} {
  puts [join $warnings "\n"]
  puts "handoff_sdc_read: $::env(READ_SDC) gave [llength $warnings] warnings FAIL"
  exit 1
}

set clocks [llength [all_clocks]]
set delays 0
foreach port [concat [all_inputs] [all_outputs]] {
  if {[string is double -strict [get_property $port slack_max]] && ![string match -nocase *inf* [get_property $port slack_max]]} {
    incr delays
  }
}
if {$clocks == 0 || $delays == 0} {
  puts "handoff_sdc_read: $::env(READ_SDC) defines $clocks clocks and times $delays ports FAIL"
  exit 1
}
puts "handoff_sdc_read: $::env(READ_SDC) read on its own, $clocks clocks, $delays ports timed, pass"
