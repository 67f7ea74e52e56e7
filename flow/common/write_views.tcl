# ------------------------------------------------------------------
# write_views.tcl   Abstract and one corner's timing models, by mode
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

# The level's flow constraints leave scan_en and scan_mode free, while
# each mode holds them by case analysis, and case analysis decides
# which of a cell's conditional arcs are timed. So the model is written
# once for each mode, under that mode's case values (the
# set_case_analysis lines of its constraints; its periods and port
# delays do not enter a model), and merge_modes.py joins the modes'
# models into one, the functional mode's first.
set cased {}
foreach {mode sdc} $::env(VIEW_MODE_SDCS) {
  foreach port $cased {
    unset_case_analysis $port
  }
  set cased {}
  set file [open $sdc]
  foreach line [split [string map [list "\\\n" " "] [read $file]] "\n"] {
    if {[regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]+)\}?\]\s*$} $line -> port]} {
      eval $line
      lappend cased [get_ports $port]
    } elseif {[regexp {^\s*[^#\s].*set_case_analysis} $line]} {
      fail "$sdc: a case value that the views stage cannot read: $line"
    }
  }
  close $file
  write_timing_model -library_name ${name}_$corner $::env(VIEW_DIR)/modes/${name}_${corner}_$mode.lib
  puts "views: $mode model of $name at $corner, case values on [llength $cased] ports"

  # The level above balances its tree in the functional mode against
  # the registers' mean clock arrival, of the rising and of the falling
  # edge, which the model's earliest and latest paths do not give.
  if {![info exists latency_written]} {
    set file [open $::env(VIEW_DIR)/${name}_$corner.latency w]
    puts $file [format "%.2f %.2f" [mean_clock_arrival $::env(CLOCK_PORT)] [mean_fall_arrival ""]]
    close $file
    set latency_written 1
  }
}
