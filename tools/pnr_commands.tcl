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
    -setup_margin $setup_margin -hold_margin $hold_margin -hold_args [list -hold_missed_only] \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
}

# ---- repair on global routes ---------------------------------------------

# Setup repair on global routes changes only the cells of failing
# paths. By default the router resizes every cell for slack and area,
# which on the top shortened the lanes' egress paths to out_slot and
# cost 1,800 hold buffers on that bus.
proc repair_setup_global {margin} {
  repair_timing -setup -setup_margin $margin -few_cells
}

# ---- hold repair ------------------------------------------------------------

# Hold repair mends the ends that miss the margin and pads no others.
# By default the router also pads every end that meets hold narrowly,
# up to a share of the core's area (RSZ-9495). On the top, whose rows
# are a fifth full, that padding took 2,000 buffers, most of them on
# the out_slot bus, and put hold buffers over 9% of its cell area.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
