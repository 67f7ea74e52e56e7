# ------------------------------------------------------------------
# scan_stitch.tcl   Placement-ordered chains with lockup latches
# ------------------------------------------------------------------

# ---- order ------------------------------------------------------------

proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Columns of STITCH_COLUMN um are walked west to east, up one column
# and down the next.
proc snake_key {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set column [expr {int(($x - [$core xMin]) / [dbu $::env(STITCH_COLUMN)])}]
  if {$column % 2} {
    set y [expr {-$y}]
  }
  return [list $column $y]
}

proc key_less {a b} {
  if {[lindex $a 0] != [lindex $b 0]} {
    return [expr {[lindex $a 0] < [lindex $b 0] ? -1 : 1}]
  }
  return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : ([lindex $a 1] > [lindex $b 1] ? 1 : 0)}]
}

proc compare_keys {a b} {
  return [key_less [lindex $a 0] [lindex $b 0]]
}

# Cells are grouped by the net on their clock pin, so that each clock
# gate's cells run together, and the groups follow their centroids.
proc chain_order {cells} {
  set domains [dict create]
  foreach inst $cells {
    set clock [[$inst findITerm CLK] getNet]
    dict lappend domains [$clock getName] $inst
  }
  set groups {}
  dict for {clock members} $domains {
    set keyed {}
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [cell_center $inst] x y
      lappend keyed [list [snake_key $x $y] $inst]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    set centroid [snake_key [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    set ordered {}
    foreach item [lsort -command compare_keys $keyed] {
      lappend ordered [lindex $item 1]
    }
    lappend groups [list $centroid $ordered]
  }
  set order {}
  foreach group [lsort -command compare_keys $groups] {
    lappend order {*}[lindex $group 1]
  }
  return $order
}

# ---- netlist edits -------------------------------------------------------

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc lockup_latch {name source_net clock_net near} {
  set master [[ord::get_db] findMaster $::env(LOCKUP_CELL)]
  set latch [odb::dbInst_create [ord::get_db_block] $master $name]
  [$latch findITerm D] connect $source_net
  [$latch findITerm CLK] connect $clock_net
  set output [new_net ${name}_q]
  [$latch findITerm Q] connect $output
  $latch setLocation {*}[$near getLocation]
  $latch setPlacementStatus PLACED
  return [list $latch $output]
}

proc is_dangling_cell {inst} {
  foreach pattern $::env(DANGLING_CELL_PATTERNS) {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          return 0
        }
      }
      return 1
    }
  }
  return 0
}

# Cuts a net from its drivers, and removes ties and buffers that are
# left driving nothing.
proc detach_drivers {net} {
  set upstream {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      lappend upstream $inst
    }
  }
  while {[llength $upstream] > 0} {
    set inst [lindex $upstream 0]
    set upstream [lrange $upstream 1 end]
    if {![is_dangling_cell $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {$input_net ne "NULL" && [$iterm isInputSignal]} {
        foreach other [$input_net getITerms] {
          if {[$other isOutputSignal]} {
            lappend upstream [$other getInst]
          }
        }
      }
    }
    foreach iterm [$inst getITerms] {
      set output_net [$iterm getNet]
      $iterm disconnect
      if {$output_net ne "NULL" && [llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0} {
        odb::dbNet_destroy $output_net
      }
    }
    odb::dbInst_destroy $inst
  }
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $bterm connect $net
  }
  return $net
}

# ---- stitch ----------------------------------------------------------------

proc stitch_segments {cells segment_count} {
  set block [ord::get_db_block]
  set order [chain_order $cells]
  set total [llength $order]
  set base  [expr {$total / $segment_count}]
  set extra [expr {$total % $segment_count}]
  set chains {}
  set start 0
  set latches 0
  for {set segment 0} {$segment < $segment_count} {incr segment} {
    set length [expr {$base + ($segment < $extra ? 1 : 0)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    set source_net [segment_input $segment]
    set source_clock ""
    set parity 0
    set position 0
    set rows {}
    foreach inst $members {
      set clock [[$inst findITerm CLK] getNet]
      if {$source_clock ne "" && $clock ne $source_clock} {
        lassign [lockup_latch scan_lockup_${segment}_$position $source_net $source_clock $previous] latch source_net
        incr latches
        lappend rows [list $segment $position [$latch getName] [[$latch getMaster] getName] [$source_clock getName] $parity]
      }
      [$inst findITerm SI] connect $source_net
      set parity [expr {1 - $parity}]
      lappend rows [list $segment $position [$inst getName] [[$inst getMaster] getName] [$clock getName] $parity]
      set source_net [[$inst findITerm QN] getNet]
      if {$source_net eq "NULL"} {
        set source_net [new_net scan_chain_${segment}_$position]
        [$inst findITerm QN] connect $source_net
      }
      set source_clock $clock
      set previous $inst
      incr position
    }
    if {$::env(SCAN_END_LOCKUP)} {
      lassign [lockup_latch scan_lockup_${segment}_end $source_net $source_clock $previous] latch source_net
      incr latches
      lappend rows [list $segment $position [$latch getName] [[$latch getMaster] getName] [$source_clock getName] $parity]
    }
    segment_output $segment $source_net
    lappend chains [list $segment $length $parity $rows]
  }
  return [list $chains $latches]
}

proc write_chains {chains path} {
  set file [open $path w]
  puts $file [format "%-8s %-8s %-6s %-40s %-24s %s" segment position parity instance cell clock]
  foreach chain $chains {
    lassign $chain segment length parity rows
    foreach row $rows {
      lassign $row segment position name cell clock cell_parity
      puts $file [format "%-8s %-8s %-6s %-40s %-24s %s" $segment $position $cell_parity $name $cell $clock]
    }
  }
  close $file
}
