# ------------------------------------------------------------------
# pnr_commands.tcl   Router commands beyond OpenROAD's own set
# ------------------------------------------------------------------

# ---- clock tree ---------------------------------------------------

# The router's tree builder takes a skew bound of its own.
proc build_clock_tree {max_skew args} {
  clock_tree_synthesis -max_skew $max_skew {*}$args
}

# ---- fan-out queries ------------------------------------------------

proc fanout_cells {ports} {
  return [get_fanout -from $ports -endpoints_only -only_cells]
}

# ---- routing checks ---------------------------------------------------

# Markers left after detailed routing, mended where the router can.
proc finish_routes {} {
  return [finish_route]
}

proc wiring_faults {} {
  return [check_wiring]
}

# Markers of a routed layout, counted without routing anything.
proc routed_markers {report} {
  detailed_route -check_only -output_drc $report
  set file [open $report]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}

# ---- repair on extracted wires -------------------------------------------

# Each round repairs, places, routes the touched nets again and
# extracts, and a round that loses slack is taken back.
proc repair_routed {rounds setup_margin hold_margin rules bottom top} {
  repair_routed_timing -rounds $rounds \
    -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
}
