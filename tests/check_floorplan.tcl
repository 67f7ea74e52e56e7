# ------------------------------------------------------------------
# check_floorplan.tcl   Placed layout held to the floorplan plan
# ------------------------------------------------------------------

set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts [format "check %-22s pass   %s" $name $detail]
  } else {
    puts [format "check %-22s FAIL   %s" $name $detail]
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc box_area {box} {
  return [expr {[um [$box dx]] * [um [$box dy]]}]
}

# ---- layout -------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF) $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block    [ord::get_db_block]
set die      [$block getDieArea]
set core     [$block getCoreArea]
set row      [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set level    $::env(LEVEL)

set lanes {}
set srams {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $::env(MACRO_NAME)} {
    lappend srams $inst
  } elseif {[$master isBlock]} {
    lappend lanes $inst
  } else {
    lappend cells $inst
  }
}

# ---- utilization ----------------------------------------------------------

# The top's share excludes the lane blocks, which count in their own.
set cell_area 0.0
set vt_counts [dict create L 0 R 0 SL 0]
foreach inst $cells {
  set cell_area [expr {$cell_area + [box_area [$inst getBBox]]}]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr vt_counts $flavour
  }
}
set sram_area 0.0
foreach inst $srams {
  set sram_area [expr {$sram_area + [box_area [$inst getBBox]]}]
}
set lane_area 0.0
foreach inst $lanes {
  set lane_area [expr {$lane_area + [box_area [$inst getBBox]]}]
}
set free_area  [expr {[box_area $core] - $lane_area}]
set placed     [expr {100.0 * ($cell_area + $sram_area) / $free_area}]
set target     $::env(CORE_UTILIZATION)

set planned_cells [exec awk {$1 == "cell_area" {print $2}} $::env(CHECK_SIZES)]
set tap_area 0.0
foreach inst $cells {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL)} {
    set tap_area [expr {$tap_area + [box_area [$inst getBBox]]}]
  }
}
set planned [expr {100.0 * ($planned_cells + $tap_area + $sram_area) / $free_area}]
# The 56% holds for each partition. The top's outline is set by the
# lane width and the bank row, so its own share is only held below it.
if {[llength $lanes] == 0} {
  result utilization_plan [expr {abs($planned - $target) <= 1.0}] \
    [format "%.1f%% planned with scan, lockup, clock and hold allowances, target %s%%" $planned $target]
} else {
  result utilization_plan [expr {$planned <= $target + 1.0}] \
    [format "%.1f%% planned for the top's own cells and banks, at most %s%%" $planned $target]
}
result utilization_placed [expr {$placed <= $target + 1.0}] \
  [format "%.1f%% placed, at most %.1f%%" $placed [expr {$target + 1.0}]]

set slvt_share [expr {100.0 * [dict get $vt_counts SL] / max(1, [llength $cells])}]
result slvt_share [expr {$slvt_share <= 28.0}] [format "%.1f%% of cells, at most 28%%" $slvt_share]

# ---- outline ------------------------------------------------------------------

# The specification asks for a die about 1.5 times taller than wide.
# A part with an outline of its own states its ratio and area, and
# keeps the corridors beside the lanes at least CORRIDOR_MIN wide.
if {[llength $lanes] > 0} {
  set width  [um [$die dx]]
  set height [um [$die dy]]
  set aspect [expr {$height / $width}]
  set aspect_min $::env(OUTLINE_ASPECT_MIN)
  set aspect_max $::env(OUTLINE_ASPECT_MAX)
  result outline_aspect [expr {$aspect >= $aspect_min && $aspect <= $aspect_max}] \
    [format "%.3f height over width (%.3f x %.3f um), %s to %s" $aspect $width $height $aspect_min $aspect_max]

  if {$::env(DIE_AREA_MAX) ne ""} {
    set area [expr {$width * $height}]
    result outline_area [expr {$area <= $::env(DIE_AREA_MAX)}] \
      [format "%.0f um2, at most %s um2" $area $::env(DIE_AREA_MAX)]
  }

  set narrowest 1e9
  set narrowest_lane ""
  foreach inst $lanes {
    set box [$inst getBBox]
    foreach corridor [list [um [expr {[$box xMin] - [$die xMin]}]] [um [expr {[$die xMax] - [$box xMax]}]]] {
      if {$corridor < $narrowest} {
        set narrowest $corridor
        set narrowest_lane [$inst getName]
      }
    }
  }
  result corridors [expr {$narrowest >= $::env(CORRIDOR_MIN)}] \
    [format "narrowest %.3f um beside %s, at least %s um" $narrowest $narrowest_lane $::env(CORRIDOR_MIN)]

  # The die is widened past the part's width only for the corridors.
  if {$::env(DIE_WIDTH_MIN) > 0} {
    set lane_width [um [[[lindex $lanes 0] getBBox] dx]]
    set needed [expr {max($::env(DIE_WIDTH_MIN), $lane_width + 2 * $::env(CORRIDOR_MIN) + 2 * $::env(WIDTH_GRID))}]
    result die_width [expr {$width >= $::env(DIE_WIDTH_MIN) && $width <= $needed + 1e-6}] \
      [format "%.3f um, from %s um, widened only for the corridors (at most %.3f um)" $width $::env(DIE_WIDTH_MIN) $needed]
  }
}

# ---- keep-outs --------------------------------------------------------------

# No cell may stand within the halo of an SRAM or a lane.
proc halo_box {inst halo_x halo_y} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] - [ord::microns_to_dbu $halo_x]}] [expr {[$box yMin] - [ord::microns_to_dbu $halo_y]}] \
               [expr {[$box xMax] + [ord::microns_to_dbu $halo_x]}] [expr {[$box yMax] + [ord::microns_to_dbu $halo_y]}]]
}

set keepouts {}
foreach inst $srams {
  lappend keepouts [halo_box $inst $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y)]
}
foreach inst $lanes {
  lappend keepouts [halo_box $inst 0 $::env(LANE_HALO)]
}
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      incr intruders
      break
    }
  }
}
result keepouts [expr {$intruders == 0}] "$intruders cells inside a macro halo"

# ---- pin sides ----------------------------------------------------------------

proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

proc pin_center_y {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc expected_side {name} {
  switch -glob -- $name {
    hdr_in_*  { return west }
    hdr_out_* { return east }
    in_*      { return west }
    out_*     { return east }
    clk       { return [expr {$::env(LEVEL) eq "top" ? "west" : "south"}] }
    rst_n     { return [expr {$::env(LEVEL) eq "top" ? "west" : "south"}] }
    default   { return south }
  }
}

set misplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[pin_side $bterm] ne [expected_side $name]} {
    lappend misplaced "$name:[pin_side $bterm]"
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] pins on the wrong edge [lrange $misplaced 0 4]"

# Bits of slot i lie within the rows of lane i.
if {[llength $lanes] > 0} {
  set outside {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(in_valid|in_slot|out_valid|out_slot|out_action|out_egress|out_reason)\[([0-9]+)\]$} $name -> bus bit]} {
      continue
    }
    set width [dict get {in_valid 1 in_slot 256 out_valid 1 out_slot 256 out_action 2 out_egress 9 out_reason 4} $bus]
    set lane [$block findInst [format $::env(LANE_INSTANCE_FORMAT) [expr {$bit / $width}]]]
    set box [$lane getBBox]
    set y [pin_center_y $bterm]
    if {$y < [$box yMin] || $y > [$box yMax]} {
      lappend outside $name
    }
  }
  result pin_lane_spans [expr {[llength $outside] == 0}] \
    "[llength $outside] slot pins outside their lane's rows [lrange $outside 0 4]"
}

# ---- macros -------------------------------------------------------------------

set wrong {}
if {$level eq "lane"} {
  foreach inst $srams {
    set box [$inst getBBox]
    set flush [expr {[um [expr {[$box yMin] - [$core yMin]}]] < $row && [um [expr {[$core yMax] - [$box yMax]}]] < $row}]
    if {[$inst getOrient] ne "R0" || !$flush} {
      lappend wrong "[$inst getName]:[$inst getOrient]"
    }
  }
} else {
  foreach inst $lanes {
    regexp {([0-9]+)$} [$inst getName] -> index
    set expected [expr {$index < 2 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} {
      lappend wrong "[$inst getName]:[$inst getOrient]"
    }
  }
  set rows [dict create]
  foreach inst $srams {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  dict for {y members} $rows {
    set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members]
    set position 0
    foreach inst $ordered {
      set expected [expr {$position % 2 ? "R0" : "MY"}]
      if {[$inst getOrient] ne $expected} {
        lappend wrong "[$inst getName]:[$inst getOrient]"
      }
      incr position
    }
  }
}
result macro_orientation [expr {[llength $wrong] == 0}] \
  "[expr {[llength $srams] + [llength $lanes]}] macros, wrong: [lrange $wrong 0 4]"

# Banks stand in BANK_ROWS rows of equal count, with logic bands of at
# least BANK_ROW_GAP less a row above and below each row.
if {[llength $lanes] > 0} {
  set spans {}
  foreach inst $lanes {
    lappend spans [list [[$inst getBBox] yMin] [[$inst getBBox] yMax] lane]
  }
  set counts {}
  dict for {y members} $rows {
    lappend spans [list $y [[[lindex $members 0] getBBox] yMax] banks]
    lappend counts [llength $members]
  }
  set spans [lsort -integer -index 0 $spans]
  set narrowest_band 1e9
  for {set index 1} {$index < [llength $spans] - 1} {incr index} {
    lassign [lindex $spans $index] low high kind
    if {$kind ne "banks"} {
      continue
    }
    set below [um [expr {$low - [lindex $spans [expr {$index - 1}] 1]}]]
    set above [um [expr {[lindex $spans [expr {$index + 1}] 0] - $high}]]
    set narrowest_band [expr {min($narrowest_band, $below, $above)}]
  }
  set band_min [expr {$::env(BANK_ROW_GAP) - $row}]
  set equal [expr {[llength [lsort -unique $counts]] == 1}]
  result bank_rows [expr {[dict size $rows] == $::env(BANK_ROWS) && $equal && $narrowest_band >= $band_min}] \
    [format "bank rows %d (planned %s) of %s banks, narrowest logic band %.2f um, at least %.2f" \
      [dict size $rows] $::env(BANK_ROWS) [join [lsort -unique $counts] /] $narrowest_band $band_min]
}

if {[llength $lanes] > 1} {
  set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $lanes]
  set widest 0.0
  for {set index 1} {$index < [llength $ordered]} {incr index} {
    set gap [um [expr {[[[lindex $ordered $index] getBBox] yMin] - [[[lindex $ordered [expr {$index - 1}]] getBBox] yMax]}]]
    if {$gap < 20.0} {
      set widest [expr {max($widest, $gap)}]
    }
  }
  result lane_channels [expr {$widest <= 10.0}] [format "widest channel %.2f um, at most 10" $widest]
}

# ---- scan chains ----------------------------------------------------------------

proc segment_lengths {path} {
  set lengths [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string match segment* $line]} {
      continue
    }
    lassign $line segment position parity name cell
    if {[string match *lockup* $name]} {
      continue
    }
    dict incr lengths $segment
  }
  close $file
  return $lengths
}

set segments [segment_lengths $::env(CHECK_CHAINS)]
set chains {}
if {$level eq "lane"} {
  dict for {segment length} $segments {
    lappend chains $length
  }
} else {
  set lane_segments [segment_lengths $::env(CHECK_LANE_CHAINS)]
  dict for {segment length} $segments {
    lappend chains [expr {$length + [dict get $lane_segments [expr {$segment % $::env(SCAN_LANE_SEGMENTS)}]]}]
  }
}
set longest  [tcl::mathfunc::max {*}$chains]
set shortest [tcl::mathfunc::min {*}$chains]
result scan_chain_count [expr {[llength $chains] == $::env(SCAN_SEGMENTS)}] \
  "[llength $chains] chains, $::env(SCAN_SEGMENTS) planned"
result scan_chain_balance [expr {$longest <= 1.02 * $shortest}] \
  "lengths $shortest to $longest cells, within 2%"

# ---- routing layers --------------------------------------------------------------

set layer_limit [dict get {lane M6 top M7} $level]
set supply_layer [dict get {lane M6 top M9} $level]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set limit [expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? $supply_layer : $layer_limit}]
      if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $limit] getRoutingLevel]} {
        lappend high_pins "[$bterm getName]:$layer"
      }
    }
  }
}
result routing_layers [expr {$::env(MAX_ROUTING_LAYER) eq $layer_limit && [llength $high_pins] == 0}] \
  "flow routes to $::env(MAX_ROUTING_LAYER), limit $layer_limit, pins above it: [lrange $high_pins 0 4]"

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
