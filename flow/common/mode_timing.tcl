# ------------------------------------------------------------------
# mode_timing.tcl   Placed timing of one sign-off mode
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common/util.tcl

read_libraries
read_db [stage_file $::env(TIMING_STAGE) odb]
read_sdc $::env(GRADE_SDC)
read_sdc $::env(MODE_SDC)
read_constraints
estimate_parasitics -placement

set name $::env(TIMING_STAGE).$::env(MODE)
set dir  $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 20 -digits 1 > $dir/$name.setup.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $dir/$name.ends.rpt
report_tns -digits 1 > $dir/$name.tns.rpt
report_wns -digits 1 > $dir/$name.wns.rpt
if {[info exists ::env(STAGE_REPORT_HOOK)] && $::env(STAGE_REPORT_HOOK) ne ""} {
  source $::env(STAGE_REPORT_HOOK)
}
puts "$name: wns [sta::format_time [sta::worst_slack_cmd max] 1] tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
