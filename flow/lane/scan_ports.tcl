# ------------------------------------------------------------------
# scan_ports.tcl   Lane segment ends at its own scan ports
# ------------------------------------------------------------------

proc segment_input {segment} {
  return [port_net [format $::env(SCAN_IN_PINS) $segment]]
}

proc segment_output {segment net} {
  set bterm [[ord::get_db_block] findBTerm [format $::env(SCAN_OUT_PINS) $segment]]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL"} {
    detach_drivers $old
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
}
