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

set_io_pin_constraint -pin_names $west_pins  -region left:*
set_io_pin_constraint -pin_names $east_pins  -region right:*
set_io_pin_constraint -pin_names $south_pins -region bottom:*
