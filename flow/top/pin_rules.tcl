# ------------------------------------------------------------------
# pin_rules.tcl   Top pins by edge and by lane span
# ------------------------------------------------------------------

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

proc bit_range {bus low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

proc span {low high} {
  return [format "%.3f-%.3f" $low $high]
}

# ---- header link, one span per lane -------------------------------

# Slot i of every bus enters on the west and leaves on the east within
# the rows of lane i.
set lane_rows [list $lane0_y $lane1_y $lane2_y $lane3_y]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set y    [lindex $lane_rows $lane]
  set rows [span $y [expr {$y + $lane_height}]]
  set west [concat [bit_range in_valid $lane $lane] \
                   [bit_range in_slot [expr {256 * $lane}] [expr {256 * $lane + 255}]]]
  set east [concat [bit_range out_valid $lane $lane] \
                   [bit_range out_slot [expr {256 * $lane}] [expr {256 * $lane + 255}]] \
                   [bit_range out_action [expr {2 * $lane}] [expr {2 * $lane + 1}]] \
                   [bit_range out_egress [expr {9 * $lane}] [expr {9 * $lane + 8}]] \
                   [bit_range out_reason [expr {4 * $lane}] [expr {4 * $lane + 3}]]]
  set_io_pin_constraint -pin_names $west -region left:$rows
  set_io_pin_constraint -pin_names $east -region right:$rows
}

# ---- bank strip ---------------------------------------------------

# The clock, the reset and the link's ready signals enter at the logic
# band in the middle of the bank strip, where group_ctrl and the
# request registers stand, clear of the bank rows. With one bank row
# they take the strip's height.
set band_low  [expr {$bank_bottom + $bank_slack + $macro_height}]
set band_high [expr {$band_low + $bank_slack}]
if {$bank_rows == 1} {
  set band_low  $bank_bottom
  set band_high [expr {$bank_bottom + $bank_strip}]
}
set_io_pin_constraint -pin_names [port_names {in_ready clk rst_n}] -region left:[span $band_low $band_high]
set_io_pin_constraint -pin_names [port_names {out_ready}] -region right:[span $band_low $band_high]

# ---- south strip --------------------------------------------------

set_io_pin_constraint -pin_names [port_names {cfg_* scan_* tap_* tck trst_n}] -region bottom:*
