# ------------------------------------------------------------------
# handoff_sdc.tcl   Resolved constraints of one mode
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common/util.tcl

set ::clock_tree_built 1
set name $::env(DESIGN_NAME)

# The port budgets pick their reference register on the extracted
# wires of both corners, as sign-off does, so the register named in the
# written file holds at either corner.
read_libraries {slow fast}
read_db $::env(FINAL_DIR)/$name.odb
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FINAL_DIR)/${name}_$corner.spef
}

read_sdc $::env(GRADE_SDC)
read_sdc $::env(MODE_SDC)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_sdc -map_hpins $::env(HANDOFF_SDC)
