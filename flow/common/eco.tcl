# ------------------------------------------------------------------
# eco.tcl   Repair of the routed layout on extracted wires
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common/util.tcl

set ::clock_tree_built 1
load_stage [stage_file route odb] $::env(CORNERS)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
report_stage route ""

# ---- repair ---------------------------------------------------------

repair_routed $::env(ECO_ROUNDS) $::env(SETUP_MARGIN) $::env(HOLD_MARGIN) $rules \
  $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)

set markers [finish_routes]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco.antenna.rpt]
puts "eco: markers $markers antenna $antennas wiring [wiring_faults]"

check_supplies
check_placed
report_stage eco ""
save_stage eco
