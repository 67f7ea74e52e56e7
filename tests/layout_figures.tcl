# ------------------------------------------------------------------
# layout_figures.tcl   Vt share, hold buffers, chains and utilization
# ------------------------------------------------------------------

set level   $::env(LEVEL)
set figures $::env(FIGURES_FILE)
set misses  0

proc result {name ok value limit} {
  global misses
  puts [format "layout %-5s %-22s %-34s %-24s %s" $::level $name $value $limit [expr {$ok ? "pass" : "FAIL"}]]
  if {!$ok} {
    incr misses
  }
}

proc area {inst} {
  set master [$inst getMaster]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# ================================================================
# Layout
# ================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF) $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# ================================================================
# Cells, threshold voltages and hold buffers
# ================================================================

# Hold buffers are the cells that the router's hold repair inserts,
# which it names hold<N>. Taps, fill and decap are physical only, so
# they count in the row occupancy but not as cells of the design.
set physical_patterns {TAPCELL* FILLER* DECAP*}
set fill_patterns     {FILLER* DECAP*}
set hold_pattern      $::env(HOLD_BUFFER_PATTERN)

set cells      0
set slvt       0
set cell_area  0.0
set hold_count 0
set hold_area  0.0
set row_used   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  set physical 0
  foreach pattern $physical_patterns {
    if {[string match $pattern $name]} {
      set physical 1
    }
  }
  set fill 0
  foreach pattern $fill_patterns {
    if {[string match $pattern $name]} {
      set fill 1
    }
  }
  if {!$fill} {
    set row_used [expr {$row_used + [area $inst]}]
  }
  if {$physical} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [area $inst]}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[regexp $hold_pattern [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + [area $inst]}]
  }
}

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}

# ================================================================
# Scan chains, traced through the netlist
# ================================================================

# The next scan element on a net: an SI pin, a lockup latch, the scan
# pin of a hardened block or a scan output port. Functional loads on
# the same nets are passed by. Buffers and inverters between scan
# elements are walked through, and inverters flip the parity.
proc next_scan_element {net} {
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
        return [list port [$bterm getName] $inverted]
      }
    }
    set through {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match {scan_in\[*\]} $pin]} {
          return [list block "[$inst getName]/$pin" $inverted]
        }
        continue
      }
      if {[regexp $::env(SCAN_CELL_REGEXP) [$master getName]] && $pin eq "SI"} {
        return [list flop $inst $inverted]
      }
      if {[string match DLL* [$master getName]] && $pin eq "D"} {
        return [list latch $inst $inverted]
      }
      if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
        lappend through [list $inst [string match INV* [$master getName]]]
      }
    }
    foreach item $through {
      lassign $item inst inverts
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [list [$iterm getNet] [expr {$inverted ^ $inverts}]]
        }
      }
    }
  }
  return [list none "" 0]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  return [$iterm getNet]
}

# Walks one segment from a net and returns its flops, latches, parity
# and the element where it ends.
proc trace_segment {net} {
  set flops 0
  set latches 0
  set parity 0
  for {set step 0} {$step < 100000} {incr step} {
    if {$net eq "NULL"} {
      return [list $flops $latches $parity open ""]
    }
    lassign [next_scan_element $net] kind element inverted
    set parity [expr {$parity ^ $inverted}]
    switch $kind {
      flop {
        incr flops
        set parity [expr {$parity ^ 1}]
        set net [output_net $element QN]
      }
      latch {
        incr latches
        set net [output_net $element Q]
      }
      default {
        return [list $flops $latches $parity $kind $element]
      }
    }
  }
  return [list $flops $latches $parity loop ""]
}

set segments {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  lappend segments [list $index {*}[trace_segment [$bterm getNet]]]
}
set segments [lsort -integer -index 0 $segments]

# At the top, each lane's scan_out pin leads on to a port.
set returns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match {scan_out\[*\]} $pin] && [$iterm getNet] ne "NULL"} {
      lassign [next_scan_element [$iterm getNet]] kind element inverted
      lappend returns [list "[$inst getName]/$pin" $kind $element $inverted]
    }
  }
}

# ================================================================
# Figures of this level
# ================================================================

set file [open $figures w]
puts $file "cells      $cells"
puts $file "slvt       $slvt"
puts $file "cell_area  $cell_area"
puts $file "hold_count $hold_count"
puts $file "hold_area  $hold_area"
puts $file "row_area   $row_area"
puts $file "row_used   $row_used"
foreach segment $segments {
  puts $file "segment    $segment"
}
close $file

set utilization [expr {100.0 * $row_used / $row_area}]
set target      $::env(TARGET_UTILIZATION)
set tolerance   $::env(UTILIZATION_TOLERANCE)
if {$level eq "lane"} {
  result utilization [expr {abs($utilization - $target) <= $tolerance}] \
    [format "%.1f%% of %.0f um2 of rows" $utilization $row_area] [format "%s%% +/- %s" $target $tolerance]
} else {
  # The top's rows are set by the lanes and the bank row, so its own
  # share is only held below the target.
  result utilization [expr {$utilization <= $target + $tolerance}] \
    [format "%.1f%% of %.0f um2 of rows" $utilization $row_area] [format "at most %s%% + %s" $target $tolerance]
}
result slvt_share_level [expr {$slvt <= 0.28 * $cells}] \
  [format "%.1f%% (%d of %d cells)" [expr {100.0 * $slvt / max(1, $cells)}] $slvt $cells] "at most 28%"
result hold_area_level [expr {$hold_area < 0.08 * $cell_area}] \
  [format "%.2f%% (%d cells, %.1f um2)" [expr {100.0 * $hold_area / max(1e-9, $cell_area)}] $hold_count $hold_area] \
  "under 8% of cell area"

foreach segment $segments {
  lassign $segment index flops latches parity kind element
  set ok [expr {$kind eq "port" || $kind eq "block"}]
  result segment_$index $ok "$flops flops, $latches latches, parity $parity" "ends at $kind $element"
}
foreach item $returns {
  lassign $item pin kind element inverted
  result return_path [expr {$kind eq "port"}] "$pin" "reaches $kind $element"
}

# ================================================================
# Whole design, at the top
# ================================================================

proc read_figures {path} {
  set values [dict create]
  set segments [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    set key [lindex $line 0]
    if {$key eq "segment"} {
      dict set segments [lindex $line 1] [lrange $line 2 end]
    } else {
      dict set values $key [lindex $line 1]
    }
  }
  close $file
  return [list $values $segments]
}

if {$level ne "lane"} {
  lassign [read_figures $::env(LANE_FIGURES)] lane lane_segments
  set lane_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq $::env(LANE_NAME)} {
      incr lane_count
    }
  }

  set all_cells [expr {$cells + $lane_count * [dict get $lane cells]}]
  set all_slvt  [expr {$slvt + $lane_count * [dict get $lane slvt]}]
  set all_area  [expr {$cell_area + $lane_count * [dict get $lane cell_area]}]
  set all_hold  [expr {$hold_area + $lane_count * [dict get $lane hold_area]}]
  set all_holds [expr {$hold_count + $lane_count * [dict get $lane hold_count]}]
  set ::level   all
  result slvt_share [expr {$all_slvt <= 0.28 * $all_cells}] \
    [format "%.1f%% (%d of %d cells)" [expr {100.0 * $all_slvt / $all_cells}] $all_slvt $all_cells] "at most 28%"
  result hold_area [expr {$all_hold < 0.08 * $all_area}] \
    [format "%.2f%% (%d cells, %.1f um2)" [expr {100.0 * $all_hold / $all_area}] $all_holds $all_hold] \
    "under 8% of cell area"

  # A top segment ends on a lane's scan_in pin, and the chain goes on
  # through that lane segment.
  set lengths {}
  foreach segment $segments {
    lassign $segment index flops latches parity kind element
    if {$kind ne "block" || ![regexp {/scan_in\[([0-9]+)\]$} $element -> lane_index]} {
      result chain_$index 0 "$flops flops at the top" "ends at $kind $element"
      continue
    }
    if {![dict exists $lane_segments $lane_index]} {
      result chain_$index 0 "$flops flops at the top" "lane segment $lane_index missing"
      continue
    }
    lassign [dict get $lane_segments $lane_index] lane_flops lane_latches lane_parity lane_kind lane_end
    set length [expr {$flops + $lane_flops}]
    lappend lengths $length
    result chain_$index [expr {$lane_kind eq "port"}] \
      "$length flops, parity [expr {$parity ^ $lane_parity}]" "via $element to $lane_end"
  }
  if {[llength $lengths] == 0} {
    result chain_balance 0 "no chain traced" "within 2%"
  } else {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    result chain_balance [expr {[llength $lengths] == $::env(SCAN_CHAINS) && $longest <= 1.02 * $shortest}] \
      [format "%d chains, %d to %d flops (%.2f%%)" [llength $lengths] $shortest $longest \
        [expr {100.0 * ($longest - $shortest) / max(1, $shortest)}]] \
      "$::env(SCAN_CHAINS) chains within 2%"
  }
}

if {$misses > 0} {
  puts "layout_figures: $misses figures missed"
  exit 1
}
puts "layout_figures: all figures met"
exit 0
