# ------------------------------------------------------------------
# route.tcl   Global and detailed routing with fillers
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common/util.tcl

set ::clock_tree_built 1
load_stage [stage_file cts odb] $::env(CORNERS)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# ---- global route ---------------------------------------------------

global_route -congestion_iterations 100 \
  -congestion_report_file $::env(REPORTS_DIR)/grt.congestion.rpt

estimate_parasitics -global_routing

# The port budgets' reference register is picked again on the routes.
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
if {$::env(ROUTE_REPAIR_DESIGN)} {
  repair_design
}
repair_setup_global $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)

# Repair on global routes can join logic to an input pin again.
if {[info exists ::env(PORT_BUFFER_AFTER_REPAIR)] && $::env(PORT_BUFFER_AFTER_REPAIR)} {
  buffer_port_loads kept_route
}
detailed_placement
check_placement

# The repairs moved and added cells, so the routes are made again.
global_route -congestion_iterations 100 \
  -congestion_report_file $::env(REPORTS_DIR)/grt.congestion.rpt
estimate_parasitics -global_routing
report_stage grt -global_routing
puts "grt: antenna [check_antennas -report_file $::env(REPORTS_DIR)/grt.antenna.rpt]"
save_stage grt

# ---- fillers --------------------------------------------------------

# Rows are filled before detailed routing, so that no filler or decap
# lands beside a finished wire.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ---- detailed route ----------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/route.drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64
set markers [finish_routes]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/route.antenna.rpt]
set faults [wiring_faults]
puts "route: markers $markers antenna $antennas wiring $faults"

check_supplies
check_placed
save_stage route
