# ------------------------------------------------------------------
# floorplan_abstract.tcl   Abstract of the floorplan stage
# ------------------------------------------------------------------

# Outline, pins and supply straps are final from the floorplan on, so
# the abstract check can run without routing.
source $::env(FLOW_DIR)/common/util.tcl

load_stage [stage_file floorplan odb]
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
