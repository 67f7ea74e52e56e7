# ------------------------------------------------------------------
# util.tcl   Shared loading, checks and saving of stages
# ------------------------------------------------------------------

# Commands that the router adds to OpenROAD's set.
source $::env(PNR_COMMANDS)

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc fail {message} {
  puts "FLOW-FAIL: $message"
  exit 1
}

# ---- libraries and design --------------------------------------------

# Stages up to placement time the slow corner alone. From the clock
# tree on, a stage names the corners that it repairs.
proc corner_libraries {corner} {
  switch $corner {
    slow    { set libs [concat $::env(SLOW_LIBS) $::env(MACRO_LIB) $::env(EXTRA_LIBS)] }
    typical { set libs [concat $::env(TYPICAL_LIBS) $::env(MACRO_LIB) $::env(EXTRA_TYPICAL_LIBS)] }
    fast    { set libs [concat $::env(FAST_LIBS) $::env(MACRO_LIB) $::env(EXTRA_FAST_LIBS)] }
    default { fail "unknown corner $corner" }
  }
  return $libs
}

proc read_libraries {{corners slow}} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF) $::env(EXTRA_LEFS)] {
    read_lef $lef
  }
  if {[llength $corners] == 1} {
    foreach lib [corner_libraries $corners] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_stage {odb {corners slow}} {
  read_libraries $corners
  read_db $odb
  read_constraints
}

proc read_constraints {} {
  sta::redirect_string_begin
  read_sdc $::env(SDC_FILE)
  set messages [string trim [sta::redirect_string_end]]
  if {$messages ne ""} {
    puts $messages
  }
  # The kit's fast RVT library lacks a timing group on four XOR and XNOR
  # arcs (STA-1122). That surfaces when the SDC first times the design
  # and says nothing of the constraints.
  set messages [join [lsearch -all -inline -not [split $messages "\n"] *STA-1122*] "\n"]
  if {[regexp -nocase {warning|error} $messages]} {
    fail "constraints name objects that do not exist or do nothing"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::env(EXTRA_RC_TCL)] && $::env(EXTRA_RC_TCL) ne ""} {
    source $::env(EXTRA_RC_TCL)
  }

  # scan_en is left free so that shift paths get hold repair, but it
  # switches only in shift mode. Its setup is checked at the shift
  # period and its hold at speed, as the sign-off modes do.
  # Timing views leave it out, since the level above sets its own.
  if {![info exists ::views_only]} {
    set shift_cycles [expr {int(ceil($::env(SHIFT_PERIOD) / [get_property [get_clocks $::env(SCAN_CLOCK)] period]))}]
    set_multicycle_path -setup $shift_cycles -from [get_ports scan_en]
    set_multicycle_path -hold [expr {$shift_cycles - 1}] -from [get_ports scan_en]
  }

  # Before the tree, a hardened block's clock pin is taken as early as
  # its internal latency, as the tree will clock it. Otherwise the
  # block's arcs read that latency late and repairs chase it.
  if {$::env(BLOCK_NAMES) ne ""} {
    set latency [block_clock_latency $::env(BLOCK_SLOW_LIB) 0]
    foreach name $::env(BLOCK_NAMES) {
      foreach inst [macro_instances $name] {
        set pin [get_pins [$inst getName]/$::env(BLOCK_CLOCK_PIN)]
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
          unset_clock_latency $pin
        } else {
          set_clock_latency [expr {-$latency}] $pin
        }
      }
    }
  }

  # Each output of a hardened block is taken as late as its budget
  # allows: the block's registers' mean clock arrival (its pin's arrival
  # and its internal latency) plus the period, less the uncertainty and
  # the budget, and less BLOCK_BUDGET_MARGIN for the derates, which the
  # internal latency leaves out. Repair then keeps the level's share of
  # each output within the block's budget, where the block's own early
  # arrival hid the path: the top's share of hdr_out_slot came 28.6 ps
  # over the lane's budget with 134 ps of slack on the lane's view
  # (layout T39). These delays serve the flow alone: the final
  # constraints, the views and the hand-off leave them out.
  if {$::env(BLOCK_NAMES) ne "" && [info exists ::env(BLOCK_OUTPUT_BUDGETS)] && $::env(BLOCK_OUTPUT_BUDGETS) ne ""
      && ![info exists ::views_only] && ![info exists ::final_constraints]} {
    set clock   [get_clocks $::env(CLOCK_PORT)]
    set period  [get_property $clock period]
    set latency [block_clock_latency $::env(BLOCK_SLOW_LIB) 0]
    foreach name $::env(BLOCK_NAMES) {
      foreach inst [macro_instances $name] {
        set reference [get_pins [$inst getName]/$::env(BLOCK_CLOCK_PIN)]
        foreach {pattern budget} $::env(BLOCK_OUTPUT_BUDGETS) {
          set delay [expr {$latency + $period - $::env(BLOCK_BUDGET_UNCERTAINTY) - $budget + $::env(BLOCK_BUDGET_MARGIN)}]
          set_input_delay -clock $clock -max $delay -reference_pin $reference -add_delay \
            [get_pins [$inst getName]/$pattern]
        }
      }
    }
  }

  # The platform estimates clock wires at 51 ohm/um, but the tree is
  # routed on M4 to M6, so it is estimated as M5.
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}

# ---- checks -------------------------------------------------------------

proc check_endpoints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set messages [string trim [sta::redirect_string_end]]
  if {$messages ne ""} {
    puts $messages
  }
  if {[regexp -nocase {unconstrained} $messages]} {
    fail "unconstrained endpoints"
  }
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    fail "$open supply pins are not on a supply net"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
      if {[llength [$net getSWires]] == 0} {
        fail "supply net [$net getName] has no grid"
      }
    }
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isFixed]} {
      fail "macro $name is not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      fail "macro $name lies outside the die"
    }
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  return [llength $macros]
}

proc check_placed {} {
  set unplaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced > 0} {
    fail "$unplaced instances are not placed"
  }
}

# ---- saving -------------------------------------------------------------

proc stage_file {stage suffix} {
  return $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$stage.$suffix
}

proc save_stage {stage} {
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
  write_verilog -remove_cells [list $::env(TAP_CELL)] [stage_file $stage v]
}

proc report_stage {name {parasitics -placement}} {
  set dir $::env(REPORTS_DIR)
  if {$parasitics ne ""} {
    estimate_parasitics $parasitics
  }
  report_checks -path_delay max -group_path_count 10 -fields {fanout slew cap} -digits 1 > $dir/$name.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $dir/$name.hold.rpt
  report_tns -digits 1 > $dir/$name.tns.rpt
  report_wns -digits 1 > $dir/$name.wns.rpt
  if {[info exists ::env(STAGE_REPORT_HOOK)] && $::env(STAGE_REPORT_HOOK) ne ""} {
    source $::env(STAGE_REPORT_HOOK)
  }
  report_design_area > $dir/$name.area.rpt
  puts "$name: wns [sta::format_time [sta::worst_slack_cmd max] 1] tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
  if {[llength [sta::scenes]] > 1} {
    foreach scene [sta::scenes] {
      set corner [$scene name]
      puts "$name $corner: setup [corner_slack $corner max] hold [corner_slack $corner min]"
    }
  } else {
    puts "$name: hold [sta::format_time [sta::worst_slack_cmd min] 1]"
  }
}

proc corner_slack {corner side} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return "none"
  }
  return [format %.1f $worst]
}

# ---- queries --------------------------------------------------------------

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "no cell $name in the libraries"
  }
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc macro_instances {{master_name ""}} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    if {$master_name eq "" || [$master getName] eq $master_name} {
      lappend result $inst
    }
  }
  return $result
}

proc clock_gates {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::env(CLOCK_GATE_PATTERN) [[$inst getMaster] getName]]} {
      lappend result $inst
    }
  }
  return $result
}

proc scan_excluded {name} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Flops of the scan clock that have a scan twin of the same drive.
proc scan_candidates {} {
  set clocked [dict create]
  foreach cell [all_registers -clock $::env(SCAN_CLOCK) -edge_triggered -cells] {
    dict set clocked $cell 1
  }
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp $::env(SCAN_FLOP_REGEXP) [[$inst getMaster] getName]]} {
      continue
    }
    if {![dict exists $clocked [sta::db_inst_to_sta $inst]] || [scan_excluded $name]} {
      continue
    }
    lappend result $inst
  }
  return $result
}

proc scan_twin {master_name} {
  regexp $::env(SCAN_FLOP_REGEXP) $master_name -> drive flavour
  return [format $::env(SCAN_CELL_FORMAT) $drive $flavour]
}

proc post_scan_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  foreach inst [scan_candidates] {
    set name [[$inst getMaster] getName]
    set area [expr {$area + [master_area [scan_twin $name]] - [master_area $name]}]
  }
  return $area
}

# A hard placement blockage over a macro and its halo, so that global
# placement already keeps cells out of the rows that the taps cut.
proc keepout {inst halo_x halo_y} {
  set block [ord::get_db_block]
  set box  [$inst getBBox]
  set core [$block getCoreArea]
  set x1 [expr {max([$core xMin], [$box xMin] - [dbu $halo_x])}]
  set y1 [expr {max([$core yMin], [$box yMin] - [dbu $halo_y])}]
  set x2 [expr {min([$core xMax], [$box xMax] + [dbu $halo_x])}]
  set y2 [expr {min([$core yMax], [$box yMax] + [dbu $halo_y])}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

proc module_cell_area {prefixes} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    foreach prefix $prefixes {
      if {[string match $prefix.* [$inst getName]]} {
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        break
      }
    }
  }
  return $area
}

proc report_sizes {names} {
  set file [open $::env(REPORTS_DIR)/sizes.txt w]
  foreach name $names {
    upvar 1 $name value
    set line [format "%-14s %12.3f" $name $value]
    puts $line
    puts $file $line
  }
  close $file
}

# ---- clock tree -------------------------------------------------------------

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# A leaf is ungated when its buffers lead back to the root without
# passing a clock gate.
proc ungated_leaf {net root} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $root} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match $::env(CLOCK_GATE_PATTERN) [[$inst getMaster] getName]]} {
      return 0
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [lindex $inputs 0]
  }
  return 0
}

# The ungated leaf nets of the register tree whose drivers stand nearest
# to the given pin, nearest first, COUNT of them. Leaves into SRAMs and
# hardened blocks do not count.
proc nearest_leaf_nets {iterm root count} {
  lassign [inst_center [$iterm getInst]] x y
  set seen [dict create]
  set found {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set sink [sta::sta_to_db_pin $pin]
    if {[[[$sink getInst] getMaster] isBlock]} {
      continue
    }
    set net [$sink getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![ungated_leaf $net $root]} {
      continue
    }
    lassign [inst_center [$driver getInst]] driver_x driver_y
    lappend found [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $net]
  }
  if {![llength $found]} {
    fail "no ungated leaf of the clock tree for [[$iterm getInst] getName]"
  }
  return [lmap entry [lrange [lsort -integer -index 0 $found] 0 [expr {$count - 1}]] {lindex $entry 1}]
}

proc nearest_leaf_net {iterm root} {
  return [lindex [nearest_leaf_nets $iterm $root 1] 0]
}

# The tree net that feeds the given net through the given number of
# buffer levels, or the last one found below the root.
proc tree_net_above {net root levels} {
  for {set level 0} {$level < $levels && $net ne $root} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1 || [lindex $inputs 0] eq $root} {
      break
    }
    set net [lindex $inputs 0]
  }
  return $net
}

# Arrival of the clock at a pin, in ps, at one corner, midway between
# early and late as the registers' mean arrival is taken. The late
# arrival alone, set against that mean, hung every branch 8 ps early.
proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Arrival of the clock's falling edge at a pin, in ps after that edge,
# midway between early and late. An empty corner names none.
proc pin_fall_arrival {pin corner} {
  set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
  with_output_to_variable text [list report_arrival {*}$scene -digits 3 $pin]
  if {![regexp {\(clk v\) r\s+\S+\s+f\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no falling clock arrival at [get_full_name $pin]"
  }
  set half [expr {[get_property [get_clocks $::env(CLOCK_PORT)] period] / 2.0}]
  return [expr {($early + $late) / 2.0 - $half}]
}

# Mean falling-edge arrival at the registers that the mean arrival
# counts: rising-edge registers, neither macros nor clock gates.
proc mean_fall_arrival {corner} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks $::env(CLOCK_PORT)] -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock] || [string match $::env(CLOCK_GATE_PATTERN) [[$inst getMaster] getName]]} {
      continue
    }
    set sum [expr {$sum + [pin_fall_arrival $pin $corner]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc iterm_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Arrival at the driver of a tree net; the root net counts from its port.
proc net_arrival {net corner} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return [pin_arrival [get_ports [[lindex [$net getBTerms] 0] getName]] $corner]
  }
  return [pin_arrival [iterm_pin $driver] $corner]
}

# Delay from a clock gate's clock pin to the first register below it.
proc branch_delay {gate corner} {
  set net [[$gate findITerm $::env(GATE_OUTPUT_PIN)] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set output ""
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set output [$other getNet]
        }
      }
      if {$output eq "" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set sink [pin_arrival [iterm_pin $iterm] $corner]
        return [expr {$sink - [pin_arrival [iterm_pin [$gate findITerm $::env(GATE_CLOCK_PIN)]] $corner]}]
      }
      set next $output
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  fail "no register below [$gate getName]"
}

# A block's clock latency at its clock pin for a given input slew: the
# mean arrival at its registers, midway between early and late, that
# its views stage measured from an ideal input, moved along the slope
# of the latest clock tree path of its timing view. The midpoint of the
# earliest and latest path (its SRAM, clocked early on purpose, and its
# latest register) put the lane 10 ps early (layouts L6 and T6).
proc block_clock_latency {liberty slew {edge rise}} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set table [expr {$edge eq "rise" ? "cell_rise" : "cell_fall"}]
  set start [string first "timing_type : max_clock_tree_path;" $text]
  if {$start < 0 || ![regexp -start $start [format {%s\(([^)]*)\) \{\s*values\("([^"]+)"} $table] $text -> template values]} {
    fail "no clock tree latency in $liberty"
  }
  set start [string first "lu_table_template($template)" $text]
  if {$start < 0 || ![regexp -start $start {index_1\("([^"]+)"} $text -> index]} {
    fail "no slew index for $template in $liberty"
  }
  set values [split $values ,]
  set index  [split $index ,]
  set delay  [lindex $values end]
  for {set point 1} {$point < [llength $index]} {incr point} {
    set low  [lindex $index [expr {$point - 1}]]
    set high [lindex $index $point]
    if {$slew <= $high} {
      set share [expr {max(0.0, double($slew - $low) / ($high - $low))}]
      set delay [expr {[lindex $values [expr {$point - 1}]] + $share * ([lindex $values $point] - [lindex $values [expr {$point - 1}]])}]
      break
    }
  }
  set measured [file rootname $liberty].latency
  if {![file exists $measured]} {
    fail "no measured clock latency $measured beside $liberty"
  }
  set file [open $measured]
  set mean [lindex [read $file] [expr {$edge eq "rise" ? 0 : 1}]]
  close $file
  return [expr {$mean + $delay - [lindex $values 0]}]
}

# A delay buffer ahead of a branch's first cell, named NAME, sized from
# CLOCK_DELAY_CELLS to bring MEASURE (a script run in the caller) nearest
# TARGET. One fixed buffer overshot by up to 14 ps (layout T6 tries).
# Where no size beats the branch without it, the buffer is taken out
# again. Returns whether it stays, and the arrival.
proc add_clock_delay {first name measure target} {
  set before [uplevel 1 $measure]
  insert_buffer -buffer_cell $::env(CLOCK_BUFFER) -load_pins [list [$first getName]/A] \
    -buffer_name $name -net_name $name
  set buffer [[net_driver [[$first findITerm A] getNet]] getInst]
  set best ""
  foreach cell $::env(CLOCK_DELAY_CELLS) {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set arrival [uplevel 1 $measure]
    if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
      set best [list $cell $arrival]
    }
  }
  lassign $best cell arrival
  if {abs($arrival - $target) >= abs($before - $target)} {
    set input  [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    return [list 0 $before]
  }
  $buffer swapMaster [[ord::get_db] findMaster $cell]
  estimate_parasitics -placement
  return [list 1 [uplevel 1 $measure]]
}

# Loads that the steps after the tree builder hang on each tree net.
# One mid-level net that took 46 of them drove its wire in 92 ps at a
# slew of 143 ps (layout T6), so each net takes at most HANG_LIMIT.
set ::hung_loads [dict create]

proc hang_room {net} {
  set name [$net getName]
  return [expr {![dict exists $::hung_loads $name] || [dict get $::hung_loads $name] < $::env(HANG_LIMIT)}]
}

proc hang_count {net} {
  dict incr ::hung_loads [$net getName]
}

# The tree net between the root and the given leaf whose arrival comes
# nearest to the target.
proc tree_net_at {leaf root target corner} {
  set best $leaf
  set best_error [expr {abs([net_arrival $leaf $corner] - $target)}]
  set net $leaf
  for {set level 1} {$level < 32 && $net ne $root} {incr level} {
    set above [tree_net_above $net $root 1]
    if {$above eq $net} {
      set above $root
    }
    set net $above
    if {![hang_room $net]} {
      continue
    }
    set error [expr {abs([net_arrival $net $corner] - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  return $best
}

# Orders {y x item} entries as a chain that always steps to the nearest
# entry not yet taken, from the lowest one, so that runs of the chain
# stay compact.
proc nearest_neighbour_order {entries} {
  set left [lsort -real -index 0 $entries]
  set chain [list [lindex $left 0]]
  set left [lrange $left 1 end]
  while {[llength $left]} {
    lassign [lindex $chain end] y x
    set best 0
    set best_distance -1
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 0] - $y) + abs([lindex $entry 1] - $x)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lappend chain [lindex $left $best]
    set left [lreplace $left $best $best]
  }
  return $chain
}

# A copy of a clock gate that shares its inputs and drives a new net.
proc clock_gate_copy {gate name} {
  set block [ord::get_db_block]
  set gated [[$gate findITerm $::env(GATE_OUTPUT_PIN)] getNet]
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  set net  [odb::dbNet_create $block [$gated getName]_[string range $name [string length [$gate getName]_] end]]
  $net setSigType CLOCK
  foreach iterm [$gate getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq $::env(GATE_OUTPUT_PIN)} {
      [$copy findITerm $pin] connect $net
    } elseif {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      [$copy findITerm $pin] connect [$iterm getNet]
    }
  }
  return [list $copy $net]
}

# Splits a clock gate into copies that share its inputs, each driving a
# compact group of its registers. Each copy is placed at the middle of
# its group. Returns the copies of the groups and those of the lockup
# latches.
proc split_clock_gate {gate group_size} {
  set block [ord::get_db_block]
  set gated [[$gate findITerm $::env(GATE_OUTPUT_PIN)] getNet]
  set sinks {}
  set latch_copies {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set inst [$iterm getInst]
      # A lockup latch closes a segment beside the next partition,
      # often far from the gate's registers. It gets a copy of its own
      # at its side, so that no copy drives a long wire.
      if {[string match $::env(LOCKUP_PATTERN) [$inst getName]]} {
        lassign [clock_gate_copy $gate [$gate getName]_latch[llength $latch_copies]] copy net
        $iterm disconnect
        $iterm connect $net
        $copy setLocation {*}[$inst getLocation]
        $copy setPlacementStatus PLACED
        lappend latch_copies $copy
        continue
      }
      lassign [inst_center $inst] x y
      lappend sinks [list $y $x $iterm]
    }
  }
  set sinks [nearest_neighbour_order $sinks]
  set groups [expr {int(ceil([llength $sinks] / double($group_size)))}]
  set size   [expr {int(ceil([llength $sinks] / double($groups)))}]

  # Where the part asks for it, a step of the chain longer than
  # GATE_GROUP_BREAK also ends a group, so that no copy drives two
  # clusters far apart.
  set break_dbu 0
  if {[info exists ::env(GATE_GROUP_BREAK)] && $::env(GATE_GROUP_BREAK) ne ""} {
    set break_dbu [expr {$::env(GATE_GROUP_BREAK) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  }
  set member_lists {}
  set members {}
  foreach sink $sinks {
    if {[llength $members]} {
      lassign [lindex $members end] y x
      set step [expr {abs([lindex $sink 0] - $y) + abs([lindex $sink 1] - $x)}]
      if {[llength $members] >= $size || ($break_dbu > 0 && $step > $break_dbu)} {
        lappend member_lists $members
        set members {}
      }
    }
    lappend members $sink
  }
  lappend member_lists $members

  set copies [list $gate]
  set group -1
  foreach members $member_lists {
    incr group
    if {$group == 0} {
      set copy $gate
      set net  $gated
    } else {
      lassign [clock_gate_copy $gate [$gate getName]_copy$group] copy net
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $net
      }
      lappend copies $copy
    }
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 0]}]
    }
    $copy setLocation [expr {int($sum_x / [llength $members])}] [expr {int($sum_y / [llength $members])}]
    $copy setPlacementStatus PLACED
  }
  return [list $copies $latch_copies]
}

# Clock gates whose enable is reached from the given ports.
proc port_enabled_gates {ports} {
  set gates {}
  if {$ports eq ""} {
    return $gates
  }
  foreach cell [fanout_cells [get_ports $ports]] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [string match $::env(CLOCK_GATE_PATTERN) [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc report_clock_tree {name} {
  set file $::env(REPORTS_DIR)/$name.clock.rpt
  report_clock_skew -digits 1 > $file
  report_clock_skew -hold -digits 1 >> $file
  report_clock_latency -digits 1 >> $file
  report_clock_latency -include_internal_latency -digits 1 >> $file
}

# Hangs a clock buffer on a tree net above the given leaves, between
# them and the root's first level. Of the nets that bring the mean
# arrival at the probe pins no later than the target and its
# tolerance, the latest is taken, since delay buffers ahead can still
# add what is missing and nothing can take a late branch back. Where
# every net is late, the earliest is taken. Weighing early landings
# half put two bank SRAMs 45 ps late (layout tries). The buffer stands
# at the given location, or else beside the net's driver, so that it
# drives the wire. Returns the net and the mean arrival.
proc hang_clock_buffer {buffer leaves root probes target tolerance {location ""}} {
  set input_pin [$buffer findITerm A]
  set open_nets {}
  foreach leaf $leaves {
    set net $leaf
    for {set level 0} {$level < 32 && $net ne $root} {incr level} {
      if {([hang_room $net] || $net eq [lindex $leaves 0]) && $net ni $open_nets} {
        lappend open_nets $net
      }
      set above [tree_net_above $net $root 1]
      if {$above eq $net} {
        break
      }
      set net $above
    }
  }
  set best ""
  foreach net $open_nets {
    $input_pin disconnect
    $input_pin connect $net
    if {$location ne ""} {
      lassign $location x y
    } else {
      set box [[[net_driver $net] getInst] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    $buffer setLocation $x $y
    estimate_parasitics -placement
    set arrival [mean_pin_arrival $probes slow]
    set in_time [expr {$arrival <= $target + $tolerance}]
    if {$best eq "" || ($in_time && (!$best_in_time || $arrival > $best_arrival)) ||
        (!$in_time && !$best_in_time && $arrival < $best_arrival)} {
      set best [list $net $x $y]
      set best_arrival $arrival
      set best_in_time $in_time
    }
  }
  lassign $best source x y
  hang_count $source
  $input_pin disconnect
  $input_pin connect $source
  $buffer setLocation $x $y
  estimate_parasitics -placement
  return [list $source [mean_pin_arrival $probes slow]]
}

proc mean_pin_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# A register clock pin below a clock gate, as an STA pin, for probing.
proc gate_probe {gate} {
  set net [[$gate findITerm $::env(GATE_OUTPUT_PIN)] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set output ""
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set output [$other getNet]
        }
      }
      if {$output eq "" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        return [iterm_pin $iterm]
      }
      set next $output
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  fail "no register below [$gate getName]"
}

# Every load of an input pin that is not a buffer goes behind a buffer
# of its own, so that no logic meets a port directly. The buffer's name
# starts with the prefix, which differs between the stages that call it.
proc buffer_port_loads {prefix} {
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set net  [[[ord::get_db_block] findBTerm $name] getNet]
    if {$net eq "NULL" || $name in $::env(CLOCK_PORTS)} {
      continue
    }
    set pins {}
    foreach load [$net getITerms] {
      if {![string match $::env(PORT_BUFFER_PATTERN) [[[$load getInst] getMaster] getName]]} {
        lappend pins [sta::db_to_sta_pin $load]
      }
    }
    if {[llength $pins] == 0} {
      continue
    }
    set label [regsub -all {\W} $name _]
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins $pins \
      -buffer_name ${prefix}_$label -net_name ${label}_$prefix
    puts "port buffer: $name, [llength $pins] loads"
  }
}
