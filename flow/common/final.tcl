# ------------------------------------------------------------------
# final.tcl   Final database, netlist and parasitics per corner
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common/util.tcl

set ::clock_tree_built 1
set ::final_constraints 1
load_stage [stage_file eco odb] $::env(CORNERS)
set_propagated_clock [all_clocks]

set final_dir $::env(FINAL_DIR)
set name      $::env(DESIGN_NAME)

# ---- layout and netlist ---------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $final_dir/$name.odb
write_def $final_dir/$name.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $final_dir/$name.v
write_sdc -map_hpins $final_dir/$name.sdc

# ---- parasitics -----------------------------------------------------

# The kit has one set of extraction rules, so every corner's SPEF holds
# the same wires under its own name.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner $::env(SPEF_CORNERS) {
  write_spef $final_dir/${name}_$corner.spef
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $final_dir/${name}_$corner.spef
}
read_constraints
set_propagated_clock [all_clocks]

# ---- reports --------------------------------------------------------

report_stage final ""
report_clock_tree final
puts "final: antenna [check_antennas -report_file $::env(REPORTS_DIR)/final.antenna.rpt]"
set markers [routed_markers $::env(REPORTS_DIR)/final.drc.rpt]
puts "final: markers $markers wiring [wiring_faults]"
