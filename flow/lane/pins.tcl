# ------------------------------------------------------------------
# pins.tcl   Lane pins by edge
# ------------------------------------------------------------------

# Headers enter on the west and leave on the east; everything that
# the top drives or reads lies on the south edge facing the bank strip.
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}

set west_pins  [port_names hdr_in_*]
set east_pins  [port_names hdr_out_*]
set south_pins {}
foreach port [all_inputs] {
  lappend south_pins [get_full_name $port]
}
foreach port [all_outputs] {
  lappend south_pins [get_full_name $port]
}
set south_pins [lsort -unique $south_pins]
foreach name [concat $west_pins $east_pins] {
  set south_pins [lsearch -all -inline -exact -not $south_pins $name]
}

# Where the part asks for it, the bank request and return pins stand
# in a span of BANK_PIN_SPAN um at the middle of the south edge, which
# the top places over the middle pin channel of its bank rows.
if {$::env(BANK_PIN_SPAN) ne ""} {
  set bank_pins [port_names {bank_req_* bank_rsp_*}]
  foreach name $bank_pins {
    set south_pins [lsearch -all -inline -exact -not $south_pins $name]
  }
  set middle [expr {($core_left + $core_right) / 2.0}]
  set low    [expr {$middle - $::env(BANK_PIN_SPAN) / 2.0}]
  set high   [expr {$middle + $::env(BANK_PIN_SPAN) / 2.0}]
  set_io_pin_constraint -pin_names $bank_pins -region bottom:[format "%.3f-%.3f" $low $high]
}

set_io_pin_constraint -pin_names $west_pins  -region left:*
set_io_pin_constraint -pin_names $east_pins  -region right:*
set_io_pin_constraint -pin_names $south_pins -region bottom:*
