# ------------------------------------------------------------------
# write_views.tcl   Abstract and one corner's timing view
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common/util.tcl

# Each corner is written in a session of its own, with its own Liberty
# alone. With several corners loaded, every view would take the slow
# corner's clock-to-output. The port drivers are left out, because the
# view writer would count them into every arc.
set ::port_drivers 0
set ::views_only 1
set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)
set name   $::env(DESIGN_NAME)

load_stage $::env(FINAL_DIR)/$name.odb $corner
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_DIR)/${name}_$corner.spef

if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
write_timing_model -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib

# The level above balances its tree against the registers' mean clock
# arrival, of the rising and of the falling edge, which the view's
# earliest and latest paths do not give.
set file [open $::env(VIEW_DIR)/${name}_$corner.latency w]
puts $file [format "%.2f %.2f" [mean_clock_arrival $::env(CLOCK_PORT)] [mean_fall_arrival ""]]
close $file
