# ------------------------------------------------------------------
# model_timing.tcl   Port slacks of the routed top or its model
# ------------------------------------------------------------------

set side    $::env(MODEL_SIDE)
set name    $::env(TOP_NAME)
set offset  $::env(CLOCK_OFFSET)

# ---- design -------------------------------------------------------

if {$side eq "routed"} {
  foreach lib $::env(ROUTED_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(TOP_NETLIST)
  link_design $name
  read_spef $::env(TOP_SPEF)
} else {
  read_liberty $::env(TOP_MODEL)

  # The model is linked as the one cell of a wrapper whose ports carry
  # the block's names, so that both sides are constrained alike.
  set wrapper $::env(REPORT_FILE).wrapper.v
  set ports {}
  set lines {}
  set netlist [open $::env(TOP_NETLIST)]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range port]} {
      lappend ports $port
      lappend lines " $direction $range$port;"
    }
    if {[regexp {^\s*endmodule} $line]} {
      break
    }
  }
  close $netlist
  set file [open $wrapper w]
  puts $file "module model_bench ([join $ports {, }]);"
  puts $file [join $lines "\n"]
  puts $file " $name u_block ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design model_bench
}

# ---- constraints --------------------------------------------------

# The hand-off SDC counts the port budgets from a register inside the
# block, which the model does not have. Both sides take the budgets
# from the clock's ideal edge plus the block's mean insertion delay
# instead. Drivers are left out, as they were when the model was
# written, and the model side takes no derate, which its arcs already
# hold.
set source [open $::env(HANDOFF_SDC)]
set text [read $source]
close $source
set constraints {}
foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
  if {[string match set_driving_cell* $line]} {
    continue
  }
  if {$side eq "model" && [info exists ::env(MODEL_NO_DERATE)] && [string match set_timing_derate* $line]} {
    continue
  }
  if {[regexp {^(set_(input|output)_delay) ([-0-9.]+) (.*)$} $line -> command kind value rest]} {
    regsub {\s*-reference_pin \[get_pins \{[^\}]*\}\]} $rest "" rest
    if {[string match "*get_clocks {clk}*" $rest]} {
      set value [expr {$value + $offset}]
    }
    set line "$command $value $rest"
  }
  lappend constraints $line
}
set compare_sdc $::env(REPORT_FILE).sdc
set file [open $compare_sdc w]
puts $file [join $constraints "\n"]
close $file
read_sdc $compare_sdc
set_propagated_clock [all_clocks]

# ---- port slacks --------------------------------------------------

set file [open $::env(REPORT_FILE) w]
puts $file "# port\tdirection\tslack_max\tslack_min"
foreach port [lsort [lmap object [concat [all_inputs] [all_outputs]] {get_full_name $object}]] {
  set object [get_ports $port]
  puts $file [format "%s\t%s\t%s\t%s" $port [get_property $object direction] \
    [get_property $object slack_max] [get_property $object slack_min]]
}
close $file
puts "model_timing: $side slacks of [llength [concat [all_inputs] [all_outputs]]] ports written to $::env(REPORT_FILE)"
