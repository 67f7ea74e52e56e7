# ------------------------------------------------------------------
# power_estimate.tcl   Workload power of one level from any stage
# ------------------------------------------------------------------

set level      $::env(POWER_LEVEL)
set report     $::env(POWER_REPORT)
set misses     {}

proc miss {message} {
  global misses
  lappend misses $message
  puts "power_estimate: FAIL $message"
}

proc milliwatts {watts} {
  return [format "%.3f" [expr {$watts * 1e3}]]
}

proc accumulate {dictionary_name keys value} {
  upvar $dictionary_name dictionary
  set sum $value
  if {[dict exists $dictionary {*}$keys]} {
    set sum [expr {[dict get $dictionary {*}$keys] + $value}]
  }
  dict set dictionary {*}$keys $sum
}

proc value_or_zero {dictionary keys} {
  if {[dict exists $dictionary {*}$keys]} {
    return [dict get $dictionary {*}$keys]
  }
  return 0
}

# ================================================================
# Libraries, layout and constraints
# ================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF) $::env(EXTRA_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(TYPICAL_LIBS) $::env(MACRO_LIB) $::env(EXTRA_LIBS)] {
  read_liberty $lib
}
read_db $::env(POWER_DB)

foreach sdc $::env(POWER_SDC) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(EXTRA_RC_TCL) ne ""} {
  source $::env(EXTRA_RC_TCL)
}
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# ================================================================
# Clock tree
# ================================================================

# Before the tree the clock port drives every ungated register, and a
# net without a driving cell draws no power in the report. Such a
# level keeps ideal clocks with the leaf slew of a built tree, and the
# tree's own power is added from the toggles at each register's clock
# pin (see the allowance below).
set sinks_per_net [dict create]
foreach pin [all_registers -clock_pins] {
  dict incr sinks_per_net [get_full_name [get_nets -of_objects $pin]]
}
set widest 0
dict for {net count} $sinks_per_net {
  set widest [expr {max($widest, $count)}]
}
set tree_built [expr {$widest <= $::env(CLOCK_LEAF_LIMIT)}]
if {$tree_built} {
  set_propagated_clock [all_clocks]
} else {
  set_clock_transition $::env(CLOCK_LEAF_SLEW) [all_clocks]
}

# ================================================================
# Parasitics
# ================================================================

if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "extracted ([file tail $::env(POWER_SPEF)])"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# ================================================================
# Activity of the window
# ================================================================

# The simulator writes one entry per net of the scope, with the time
# high (T1) and the toggle count (TC). Each entry is given to every
# pin on that net, since the reader of the router matches entries to
# cell pins only.
set scope    [split $::env(POWER_SCOPE) /]
set path     {}
set duration 0.0
set timescale 1.0
set entries  [dict create]
set scopes   [dict create]
set unknown_nets 0

set saif [open $::env(POWER_SAIF)]
while {[gets $saif line] >= 0} {
  set line [string trim $line]
  if {[regexp {^\(DURATION\s+([0-9.eE+]+)\)} $line -> value]} {
    set duration $value
  } elseif {[regexp {^\(TIMESCALE\s+([0-9.]+)\s*(fs|ps|ns|us)\)} $line -> number unit]} {
    set timescale [expr {$number * [dict get {fs 1e-3 ps 1.0 ns 1e3 us 1e6} $unit]}]
  } elseif {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
    lappend path [string map {\\ {}} $name]
    dict set scopes [join $path /] 1
  } elseif {[regexp {^\(NET} $line]} {
    lappend path (NET)
  } elseif {$line eq ")"} {
    set path [lrange $path 0 end-1]
  } elseif {[lindex $path end] eq "(NET)" && [lrange $path 0 end-1] eq $scope} {
    if {[regexp {^\((\S+)\s.*\(T1\s+(\d+)\).*\(TC\s+(\d+)\)} $line -> name high toggles]} {
      dict set entries [string map {\\ {}} $name] [list $high $toggles]
      if {[regexp {\(TX\s+([1-9]\d*)\)} $line]} {
        incr unknown_nets
      }
    }
  }
}
close $saif

set window_ps [expr {$duration * $timescale}]
if {![dict exists $scopes $::env(POWER_SCOPE)]} {
  set found [lsort [dict keys $scopes]]
  miss "the activity file has no scope $::env(POWER_SCOPE) (it holds [llength $found] scopes, the first [lindex $found 0])"
}
if {$window_ps <= 0 || [dict size $entries] == 0} {
  miss "the activity file holds no toggles for $::env(POWER_SCOPE)"
}
if {[llength $misses] > 0} {
  puts "power_estimate: [llength $misses] checks failed"
  exit 1
}

set annotated_nets 0
set missing_nets   {}
set toggles_total  0
dict for {name counts} $entries {
  lassign $counts high toggles
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    lappend missing_nets $name
    continue
  }
  incr annotated_nets
  incr toggles_total $toggles
  set density [expr {$toggles / $window_ps}]
  set duty    [expr {min(1.0, $high * $timescale / $window_ps)}]
  set pins    [get_pins -quiet -of_objects $net]
  if {[llength $pins] > 0} {
    set_power_activity -pins $pins -density $density -duty $duty
  }
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"} {
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}
if {$toggles_total == 0} {
  miss "no net of $::env(POWER_SCOPE) toggled in the window"
}

# Pins with no activity of their own fall back to the report's default
# of 0.1 per clock, so their share is held to a limit.
sta::redirect_string_begin
report_activity_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set file [open [file rootname $report].unannotated w]
puts $file $annotation
close $file
# Ports are left out of the count, since an output port's power is
# that of the net's driver and the clock port follows its clock.
set unannotated 0
set pins_total  0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    incr pins_total $count
  } elseif {[regexp {^\s+\S+/\S+\s*$} $line]} {
    incr unannotated
  }
}
set pins_total [expr {$pins_total - [llength [get_ports *]]}]
set unannotated_pct [expr {$pins_total > 0 ? 100.0 * $unannotated / $pins_total : 100.0}]
if {$unannotated_pct > $::env(POWER_UNANNOTATED_LIMIT)} {
  miss [format "%.2f%% of %d pins have no activity from the window, over the limit of %s%%" \
          $unannotated_pct $pins_total $::env(POWER_UNANNOTATED_LIMIT)]
}
set unknown_pct [expr {100.0 * $unknown_nets / [dict size $entries]}]
if {$unknown_pct > $::env(POWER_UNANNOTATED_LIMIT)} {
  miss [format "%d of %d nets are unknown for part of the window, and their toggles are not counted" \
          $unknown_nets [dict size $entries]]
}
set missing_pct [expr {100.0 * [llength $missing_nets] / max(1, [dict size $entries])}]
if {$missing_pct > $::env(POWER_UNANNOTATED_LIMIT)} {
  miss [format "%d of %d nets of the activity file are not in the layout (%s ...)" \
          [llength $missing_nets] [dict size $entries] [lrange $missing_nets 0 2]]
}

# ================================================================
# Power by instance
# ================================================================

# Classes follow the report's groups: macros, the clock network (cells
# whose outputs carry a clock, with the switching of the nets they
# drive), registers and latches, and the remaining combinational cells,
# of which buffers and inverters are also shown apart.
set scene     [sta::cmd_scene]
set classes   {sequential clock combinational}
set power     [dict create sequential 0.0 clock 0.0 combinational 0.0 buffers 0.0 macro 0.0]
set macros    [dict create]
set units     [dict create]
set registers [dict create]

set instances [open [file rootname $report].instances.tsv w]
puts $instances [join {instance cell class internal_uw switching_uw leakage_uw total_uw} \t]
foreach inst [get_cells *] {
  if {[get_property $inst liberty_cell] eq ""} {
    continue
  }
  set figures [sta::instance_power $inst $scene]
  set total   [lindex $figures 3]
  set name    [get_full_name $inst]
  set cell    [get_property $inst ref_name]
  if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
    accumulate power macro $total
    dict lappend macros $cell $name
    puts $instances [join [concat $name $cell macro [lmap value $figures {format %.4f [expr {$value * 1e6}]}]] \t]
    continue
  }
  set clock_cell 0
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      set clock_cell 1
    }
  }
  if {$clock_cell} {
    set class clock
  } elseif {[get_property $inst is_sequential]} {
    set class sequential
  } else {
    set class combinational
    if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
      accumulate power buffers $total
    }
  }
  accumulate power $class $total
  puts $instances [join [concat $name $cell $class [lmap value $figures {format %.4f [expr {$value * 1e6}]}]] \t]

  # Units are the first level of the RTL's hierarchy, kept in the
  # flattened names. Cells that the flow added carry no unit.
  if {![regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} {
    set unit [expr {$class eq "clock" ? "clock_tree" : "other"}]
  }
  accumulate units [list $unit $class] $total
  if {$class eq "sequential"} {
    dict incr registers $unit
  }
}

close $instances

# ================================================================
# Clock tree allowance before the tree
# ================================================================

# Each register clock pin costs its share of leaf buffers and clock
# wire in proportion to the toggles it sees, so a pin behind a closed
# gate adds little. Active pins count those toggles in pins toggling
# every cycle, and the power of one such pin comes from the
# calibration on routed layouts.
set clock_period [get_property [get_clocks $::env(POWER_CLOCK)] period]
set clock_pins_active 0.0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name [get_nets -of_objects $pin]]
  if {[dict exists $entries $name]} {
    set toggles [lindex [dict get $entries $name] 1]
    set clock_pins_active [expr {$clock_pins_active + $toggles * $clock_period / (2.0 * $window_ps)}]
  }
}

set allowance 0.0
set slew $::env(CLOCK_LEAF_SLEW)
if {$tree_built} {
  set slews [lmap pin [all_registers -clock_pins] {get_property $pin slew_max_rise}]
  set slew [expr {[tcl::mathop::+ {*}$slews] / max(1, [llength $slews])}]
} else {
  set allowance [expr {$clock_pins_active * $::env(CLOCK_TREE_UW_PER_PIN) * 1e-6}]
  accumulate power clock $allowance
  accumulate units {clock_tree clock} $allowance
}

# ================================================================
# Macros added by count
# ================================================================

# The specification counts each SRAM at a fixed active power on top of
# its Liberty figure. A hardened block adds its own estimate.
set macro_added 0.0
dict for {ref names} $macros {
  set count [llength $names]
  if {$ref eq $::env(MACRO_NAME)} {
    set macro_added [expr {$macro_added + $count * $::env(MACRO_ACTIVE_MW) * 1e-3}]
  } elseif {$::env(BLOCK_POWER_MW) ne ""} {
    set macro_added [expr {$macro_added + $count * $::env(BLOCK_POWER_MW) * 1e-3}]
  } else {
    puts "power_estimate: note $count $ref macros count at their Liberty power alone"
  }
}

# ================================================================
# Report
# ================================================================

set logic [expr {[dict get $power sequential] + [dict get $power clock] + [dict get $power combinational]}]
set macro [expr {[dict get $power macro] + $macro_added}]

set lines {}
lappend lines [format "%-30s %s" design          [[ord::get_db_block] getName]]
lappend lines [format "%-30s %s" layout          $::env(POWER_DB)]
lappend lines [format "%-30s %s" parasitics      [string map {" " _} $parasitics]]
lappend lines [format "%-30s %s" activity        $::env(POWER_SAIF)]
lappend lines [format "%-30s %s" clock_tree      [expr {$tree_built ? "built" : "allowance"}]]
lappend lines [format "%-30s %.1f" window_ns     [expr {$window_ps / 1e3}]]
lappend lines [format "%-30s %d" activity_nets   $annotated_nets]
lappend lines [format "%-30s %d" missing_nets    [llength $missing_nets]]
lappend lines [format "%-30s %d" pins            $pins_total]
lappend lines [format "%-30s %.2f" unannotated_pct $unannotated_pct]
lappend lines [format "%-30s %d" unknown_nets    $unknown_nets]
lappend lines [format "%-30s %s" power_mw        [milliwatts [expr {$logic + $macro}]]]
lappend lines [format "%-30s %s" macro_power_mw  [milliwatts $macro]]
lappend lines [format "%-30s %s" logic_power_mw  [milliwatts $logic]]
foreach class $classes {
  lappend lines [format "%-30s %s" ${class}_power_mw [milliwatts [dict get $power $class]]]
}
lappend lines [format "%-30s %s" buffer_power_mw [milliwatts [dict get $power buffers]]]
lappend lines [format "%-30s %s" clock_allowance_mw [milliwatts $allowance]]
lappend lines [format "%-30s %.1f" clock_pins_active $clock_pins_active]
lappend lines [format "%-30s %.1f" clock_pin_slew_ps $slew]

# Units, in the report and as a table by class. Synthesis leaves the
# combinational cells without a unit in their names, so they stand
# under "other" with the buffers of the flow.
set file [open [file rootname $report].units.tsv w]
puts $file [join {unit registers sequential_mw clock_mw combinational_mw logic_mw} \t]
foreach unit [lsort [dict keys $units]] {
  set row [list $unit [value_or_zero $registers $unit]]
  set sum 0.0
  foreach class $classes {
    set value [value_or_zero $units [list $unit $class]]
    set sum [expr {$sum + $value}]
    lappend row [milliwatts $value]
  }
  lappend row [milliwatts $sum]
  puts $file [join $row \t]
  lappend lines [format "%-30s %s" unit_power_mw.$unit [milliwatts $sum]]
}
close $file

set file [open $report w]
puts $file [join $lines "\n"]
close $file
foreach line $lines {
  puts "power $level $line"
}

if {[llength $misses] > 0} {
  puts "power_estimate: [llength $misses] checks failed"
  exit 1
}
puts "power_estimate: $level passed its checks"
