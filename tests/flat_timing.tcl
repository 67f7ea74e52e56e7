# ------------------------------------------------------------------
# flat_timing.tcl   Setup, hold and skew across the hierarchy
# ------------------------------------------------------------------

set mode    $::env(MODE)
set corners {ss ff}
set misses  0

proc result {name ok value limit} {
  global misses
  puts [format "flat %-8s %-24s %-40s %-22s %s" $::mode $name $value $limit [expr {$ok ? "pass" : "FAIL"}]]
  if {!$ok} {
    incr misses
  }
}

proc picoseconds {seconds} {
  return [format "%.1f" [expr {$seconds * 1e12}]]
}

# ================================================================
# Libraries and netlists
# ================================================================

define_corners {*}$corners
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIB)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(FF_LIBS) $::env(MACRO_LIB)] {
  read_liberty -corner ff $lib
}

# The lane is linked from its own netlist, not from its timing view,
# so that every register inside it is timed flat.
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_NAME)

# ================================================================
# Clock trees
# ================================================================

# A level without a tree has a clock net that reaches hundreds of
# sinks. Its clocks stay ideal, and skew is not judged.
set macro_clock_pins {}
foreach macro [get_cells -hierarchical -filter "ref_name == $::env(MACRO_NAME)" *] {
  lappend macro_clock_pins [get_pins -of_objects $macro -filter "name == $::env(MACRO_CLOCK_PIN)"]
}
set sinks_per_net [dict create]
foreach pin [concat [all_registers -clock_pins] $macro_clock_pins] {
  dict incr sinks_per_net [get_full_name [get_nets -of_objects $pin]]
}
set widest_net ""
set widest 0
dict for {net count} $sinks_per_net {
  if {$count > $widest} {
    set widest $count
    set widest_net $net
  }
}
set trees_built [expr {$widest <= $::env(CLOCK_LEAF_LIMIT)}]

# With the trees built, the port budgets count from the mean clock
# arrival at the registers, as in sign-off, so the SDC must know it.
set ::clock_tree_built $trees_built

# ================================================================
# Constraints
# ================================================================

# On final layouts the top's resolved constraints are read, so that the
# top's port budgets count from the reference register that the top
# level itself picks, among its own registers, as in its sign-off.
# Counted from the mean of every register, the lanes' included, they
# moved by the gap between the lanes' mean and the top's.
if {[info exists ::env(RESOLVED_SDC)] && $::env(RESOLVED_SDC) ne ""} {
  read_sdc $::env(RESOLVED_SDC)
} else {
  read_sdc $::env(GRADE_SDC)
  read_sdc $::env(MODE_SDC)
  read_sdc $::env(TOP_SDC)
}
if {$trees_built} {
  set_propagated_clock [all_clocks]
}

# ================================================================
# Parasitics
# ================================================================

set lanes [get_cells -filter "ref_name == $::env(LANE_NAME)" *]
if {[llength $lanes] == 0} {
  result link 0 "no instance of $::env(LANE_NAME)" "lanes linked"
}

foreach corner $corners {
  set top_spef  $::env(TOP_SPEF_[string toupper $corner])
  set lane_spef $::env(LANE_SPEF_[string toupper $corner])
  read_spef -corner $corner $top_spef
  foreach lane $lanes {
    read_spef -corner $corner -path [get_full_name $lane] $lane_spef
  }
}
puts "flat $mode parasitics: top $::env(TOP_PARASITICS), lanes $::env(LANE_PARASITICS)"

# Other scripts read the linked design from here on.
if {[info exists ::env(FLAT_SETUP_ONLY)]} {
  return
}

# ================================================================
# Setup and hold
# ================================================================

foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach check {setup hold} {
    set side [dict get {setup max hold min} $check]
    set worst [sta::worst_slack_scene $scene $side]
    set total [sta::total_negative_slack_scene_cmd $scene $side]
    result "$corner $check" [expr {$worst >= 0}] \
      "wns [picoseconds $worst] ps, tns [picoseconds $total] ps" "slack at least 0"
  }
}
if {!$trees_built} {
  puts "flat $mode note: ideal clocks, since no clock tree is built ($widest clock pins on $widest_net)"
}
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(REPORT_PREFIX).setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORT_PREFIX).hold.rpt

# Every endpoint within 50 ps of failing, one line each, for the run records
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 50 -format end -digits 1 \
  > $::env(REPORT_PREFIX).setup_ends.rpt
report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 20 -format end -digits 1 \
  > $::env(REPORT_PREFIX).hold_ends.rpt

# ================================================================
# Skew of the core clock
# ================================================================

# Skew is read with the derates set to 1, as the spread of clock
# arrival over every register and macro clock pin of the design, for
# each edge of the clock on its own.
if {$::env(SKEW_CHECK)} {
  if {!$trees_built} {
    result "skew $::env(SKEW_CLOCK)" 0 "cannot run: no clock tree" \
      "at most $::env(SKEW_LIMIT) ps"
    puts "flat $mode note: $widest clock pins hang on $widest_net"
  } else {
    set_timing_derate -early 1.0
    set_timing_derate -late  1.0
    set_timing_derate -cell_delay -early 1.0 [get_lib_cells */$::env(MACRO_NAME)]
    set_timing_derate -cell_delay -late  1.0 [get_lib_cells */$::env(MACRO_NAME)]
    foreach corner $corners {
      sta::redirect_string_begin
      report_clock_latency -corner $corner -clock $::env(SKEW_CLOCK) -digits 1
      set text [sta::redirect_string_end]
      # The report has a block for each edge. Each block is judged on
      # its own: the earliest rise set against the latest fall is no
      # skew that any register sees.
      set starts [regexp -all -indices -inline -line {^(?:rise|fall) -> (?:rise|fall)\s*$} $text]
      if {[llength $starts] == 0} {
        result "skew $::env(SKEW_CLOCK) $corner" 0 "no edge block in the latency report" "at most $::env(SKEW_LIMIT) ps"
        continue
      }
      set bounds {}
      foreach range $starts {
        lappend bounds [lindex $range 0]
      }
      lappend bounds [string length $text]
      for {set index 0} {$index < [llength $starts]} {incr index} {
        set block [string range $text [lindex $bounds $index] [expr {[lindex $bounds [expr {$index + 1}]] - 1}]]
        regexp {^(rise|fall) -> (rise|fall)} $block -> edge
        set found [regexp -all -inline -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $block]
        if {[llength $found] != 3} {
          result "skew $::env(SKEW_CLOCK) $corner $edge" 0 "no latency line in the $edge block" "at most $::env(SKEW_LIMIT) ps"
          continue
        }
        lassign $found match earliest latest
        set skew [expr {$latest - $earliest}]
        result "skew $::env(SKEW_CLOCK) $corner $edge" [expr {$skew <= $::env(SKEW_LIMIT)}] \
          [format "%.1f ps (latency %.1f to %.1f ps)" $skew $earliest $latest] "at most $::env(SKEW_LIMIT) ps"
      }
      puts $text
    }
  }
}

if {$misses > 0} {
  puts "flat_timing: $mode, $misses figures missed"
  exit 1
}
puts "flat_timing: $mode, all figures met"
exit 0
