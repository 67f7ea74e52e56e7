# ------------------------------------------------------------------
# fix_timing.tcl   Worst paths through the changed nets, one corner
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common/util.tcl

set ::clock_tree_built 1
set corner $::env(TIMING_CORNER)
set name   $::env(DESIGN_NAME)

read_libraries $corner
read_db $::env(FINAL_DIR)/$name.odb
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_DIR)/${name}_$corner.spef

# ---- each changed net ------------------------------------------------------

# Setup at the slow corner and hold at the fast one, as the worst path
# through any pin that the net drives.
set side [expr {$corner eq "slow" ? "max" : "min"}]
set file [open $::env(TIMING_REPORT) w]
puts $file "net\tcorner\tcheck\tslack_ps\tstartpoint\tendpoint"
set source [open $::env(FIX_NETS_REPORT)]
gets $source
while {[gets $source line] >= 0} {
  set net_name [lindex [split $line \t] 0]
  set loads [get_pins -quiet -of_objects [get_nets -quiet $net_name] -filter "direction == input"]
  if {$loads eq ""} {
    puts $file "$net_name\t$corner\t[expr {$side eq "max" ? "setup" : "hold"}]\t-\t-\t-"
    continue
  }
  set paths [find_timing_paths -through $loads -path_delay $side -group_path_count 1]
  if {$paths eq ""} {
    puts $file "$net_name\t$corner\t[expr {$side eq "max" ? "setup" : "hold"}]\tunconstrained\t-\t-"
    continue
  }
  set path [lindex $paths 0]
  puts $file [format "%s\t%s\t%s\t%.1f\t%s\t%s" $net_name $corner [expr {$side eq "max" ? "setup" : "hold"}] \
    [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
close $source
close $file
puts "fix_timing: $corner [sta::format_time [sta::worst_slack_cmd $side] 1] ps worst $side slack of the level"
