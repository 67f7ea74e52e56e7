# ------------------------------------------------------------------
# scan_ports.tcl   Top segments feed the lanes' segments
# ------------------------------------------------------------------

# Chain k runs from scan_in[k] through top segment k and segment k%4 of
# lane k/4 to scan_out[k].
proc lane_pin {segment pin} {
  set lane [expr {$segment / $::env(SCAN_LANE_SEGMENTS)}]
  set inst [[ord::get_db_block] findInst [format $::env(LANE_INSTANCE_FORMAT) $lane]]
  return [$inst findITerm [format "%s\[%d\]" $pin [expr {$segment % $::env(SCAN_LANE_SEGMENTS)}]]]
}

proc drop_if_unread {net} {
  if {$net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] == 0} {
    detach_drivers $net
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

proc segment_input {segment} {
  return [port_net [format $::env(SCAN_IN_PINS) $segment]]
}

proc segment_output {segment net} {
  set lane_in [lane_pin $segment scan_in]
  set old [$lane_in getNet]
  $lane_in disconnect
  $lane_in connect $net
  drop_if_unread $old

  set port_out [port_net [format $::env(SCAN_OUT_PINS) $segment]]
  detach_drivers $port_out
  set lane_out [lane_pin $segment scan_out]
  set old [$lane_out getNet]
  $lane_out disconnect
  $lane_out connect $port_out
  if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
}
