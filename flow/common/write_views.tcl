# ------------------------------------------------------------------
# write_views.tcl   Abstract and timing view of a placed block
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common/util.tcl

# The views leave out the port drivers, which the timing model would
# otherwise count into every arc.
set ::port_drivers 0
load_stage [stage_file $::env(VIEW_STAGE) odb]

estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
write_timing_model -library_name $::env(DESIGN_NAME) $::env(VIEW_DIR)/$::env(DESIGN_NAME).lib
