# ------------------------------------------------------------------
# pins.tcl   Top pins from a reference abstract or by rule
# ------------------------------------------------------------------

# The block drops into release 1.2's place in the switch, so every
# signal pin takes the layer and shape that release 1.2's abstract
# gives it. Release 1.2 placed them by edge and by lane span: slot i of
# the header link within the rows of lane i, west in and east out, the
# link's ready signals, clk and rst_n beside the bank strip, and the
# configuration, scan and test pins on the south edge.

# A part with an outline of its own has no reference abstract, and
# places its pins by those rules.
if {$::env(PIN_REFERENCE_LEF) eq ""} {
  source $::env(FLOW_DIR)/top/pin_rules.tcl
  return
}

set reference [open $::env(PIN_REFERENCE_LEF)]
set pin    ""
set layer  ""
set shapes [dict create]
while {[gets $reference line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
    set layer ""
  } elseif {[regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {$pin ne "" && $layer ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
    dict set shapes $pin [list $layer $x1 $y1 $x2 $y2]
    set pin ""
  }
}
close $reference

set placed 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $shapes $name]} {
    fail "pin $name has no shape in [file tail $::env(PIN_REFERENCE_LEF)]"
  }
  lassign [dict get $shapes $name] layer x1 y1 x2 y2
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] -placed_status
  incr placed
}
if {$placed != [dict size $shapes]} {
  fail "[dict size $shapes] pins in the reference abstract, $placed ports in the netlist"
}
puts "pins: $placed placed at the reference abstract's positions"
set ::pins_placed 1
