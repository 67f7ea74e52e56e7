# ------------------------------------------------------------------
# detail_place.tcl   Repair and legal placement
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common/util.tcl

load_stage [stage_file global odb]
set_dont_use $::env(DONT_USE)

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
optimize_mirroring
check_placement

check_endpoints
check_supplies
check_macros
check_placed
report_stage place
save_stage place
