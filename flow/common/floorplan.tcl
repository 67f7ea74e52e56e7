# ------------------------------------------------------------------
# floorplan.tcl   Outline, macros, pins, taps and power grid
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common/util.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints
check_endpoints

# ---- outline --------------------------------------------------------

source $::env(FLOW_DIR)/$::env(LEVEL)/sizes.tcl

initialize_floorplan -site $::env(SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ---- macros and pins ------------------------------------------------

source $::env(FLOW_DIR)/$::env(LEVEL)/macros.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/pins.tcl
if {![info exists ::pins_placed]} {
  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
    -corner_avoidance $::env(PIN_CORNER_AVOIDANCE) \
    -min_distance $::env(PIN_MIN_TRACKS) -min_distance_in_tracks
}

# ---- taps and grid --------------------------------------------------

tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)

source $::env(FLOW_DIR)/$::env(LEVEL)/pdn.tcl
pdngen

# ---- checks and save ------------------------------------------------

check_macros
check_supplies
save_stage floorplan
