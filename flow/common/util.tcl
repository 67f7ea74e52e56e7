# ------------------------------------------------------------------
# util.tcl   Shared loading, checks and saving of stages
# ------------------------------------------------------------------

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

proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF) $::env(EXTRA_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIB) $::env(EXTRA_LIBS)] {
    read_liberty $lib
  }
}

proc load_stage {odb} {
  read_libraries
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
  if {[regexp -nocase {warning|error} $messages]} {
    fail "constraints name objects that do not exist or do nothing"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::env(EXTRA_RC_TCL)] && $::env(EXTRA_RC_TCL) ne ""} {
    source $::env(EXTRA_RC_TCL)
  }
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

proc report_stage {name} {
  set dir $::env(REPORTS_DIR)
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 10 -fields {fanout slew cap} -digits 1 > $dir/$name.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $dir/$name.hold.rpt
  report_tns -digits 1 > $dir/$name.tns.rpt
  report_wns -digits 1 > $dir/$name.wns.rpt
  if {[info exists ::env(STAGE_REPORT_HOOK)] && $::env(STAGE_REPORT_HOOK) ne ""} {
    source $::env(STAGE_REPORT_HOOK)
  }
  report_design_area > $dir/$name.area.rpt
  puts "$name: wns [sta::format_time [sta::worst_slack_cmd max] 1] tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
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
