# ------------------------------------------------------------------
# global_place.tcl   Global placement with scan stitching
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common/util.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/scan_ports.tcl

load_stage [stage_file scan odb]
set_dont_use $::env(DONT_USE)

# ---- first placement ----------------------------------------------

global_placement -density $::env(PLACE_DENSITY)

# ---- scan chains ---------------------------------------------------

set scan_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp $::env(SCAN_CELL_REGEXP) [[$inst getMaster] getName]]} {
    lappend scan_cells $inst
  }
}
lassign [stitch_segments $scan_cells $::env(SCAN_SEGMENTS)] chains latches
write_chains $chains $::env(REPORTS_DIR)/scan_chains.txt
puts "scan stitch: [llength $scan_cells] cells, [llength $chains] segments, $latches lockup latches"
global_connect

# ---- timed placement -------------------------------------------------

global_placement -density $::env(PLACE_DENSITY) -timing_driven -skip_initial_place {*}$::env(PLACE_ARGS)

# The stage ends legal, so that its layout can be checked and handed on.
detailed_placement

check_endpoints
check_supplies
check_macros
report_stage global
save_stage global
