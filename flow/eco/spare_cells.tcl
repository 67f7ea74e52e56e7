# ------------------------------------------------------------------
# spare_cells.tcl   Spare-cell clusters on a routed layout
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common/util.tcl
source $::env(ECO_COMMANDS)
source $::env(FLOW_DIR)/$::env(LEVEL)/spares.tcl

read_libraries slow
read_db $::env(SPARE_START)

set block [ord::get_db_block]
set db    [ord::get_db]
set tech  [ord::get_db_tech]
set name  $::env(DESIGN_NAME)
set report_dir $::env(REPORTS_DIR)
file mkdir $report_dir

# ---- cluster contents -------------------------------------------------

# Every cluster holds the gates, the core's own scan flop and both tie
# cells. A cluster beside the TAP adds a flop with asynchronous reset
# and set, tied inactive through the tie-high cell.
set cluster_cells $::env(SPARE_CELLS)
set tap_cells     [concat $cluster_cells $::env(SPARE_TAP_FLOP)]

proc cells_width {cells} {
  set width 0
  foreach cell $cells {
    set master [$::db findMaster $cell]
    if {$master eq "NULL"} {
      fail "spare cell $cell is not in the libraries"
    }
    incr width [$master getWidth]
  }
  return $width
}

# ---- distances ----------------------------------------------------------

# Centres of the registers, in microns.
proc register_points {} {
  set points {}
  foreach cell [all_registers -cells] {
    set inst [$::block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend points [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                         [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return $points
}

# Worst and mean distance from each point to the nearest cluster centre,
# straight and along the axes.
proc cluster_distances {points clusters} {
  set centres [lmap cluster $clusters {lrange $cluster 1 2}]
  set worst 0
  set worst_manhattan 0
  set sum 0
  foreach point $points {
    lassign $point px py
    set nearest ""
    set nearest_manhattan ""
    foreach centre $centres {
      lassign $centre cx cy
      set distance [expr {hypot($px - $cx, $py - $cy)}]
      set manhattan [expr {abs($px - $cx) + abs($py - $cy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
      if {$nearest_manhattan eq "" || $manhattan < $nearest_manhattan} {
        set nearest_manhattan $manhattan
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set ::worst_point $point
    }
    set worst_manhattan [expr {max($worst_manhattan, $nearest_manhattan)}]
    set sum [expr {$sum + $nearest}]
  }
  set mean [expr {[llength $points] ? $sum / [llength $points] : 0}]
  return [list $worst $mean $worst_manhattan]
}

# ---- free spans ----------------------------------------------------------

# The rows are full of fill and decap cells. A span is a run of them
# that abut, and only such runs can take a cluster.
set fill_masters $::env(FILL_CELLS)
array set row_cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set free [expr {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0}]
  lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] $free]
}

set spans {}
foreach y [lsort -integer [array names row_cells]] {
  set start -1
  set end -1
  foreach cell [lsort -integer -index 0 $row_cells($y)] {
    lassign $cell x0 x1 free
    if {$free && $start >= 0 && $x0 == $end} {
      set end $x1
      continue
    }
    if {$start >= 0} {
      lappend spans [list $y $start $end]
      set start -1
    }
    if {$free} {
      set start $x0
      set end $x1
    }
  }
  if {$start >= 0} {
    lappend spans [list $y $start $end]
  }
}
puts "spare: [llength $spans] free spans in [array size row_cells] rows"

set row_by_y [dict create]
foreach row [$block getRows] {
  dict set row_by_y [[$row getBBox] yMin] $row
}

# ---- wires in place ---------------------------------------------------------

# The M1 and M2 shapes of every routed net, binned by the micron. A
# spare cell stands only where its pins and blockages on those layers
# clear them by the spacing, since the scan flop's pins lie partly on
# M2 under the routing.
set clear_layers {M1 M2}
set bin_size [dbu 1.0]
set spacing  [dbu $::env(SPARE_CLEARANCE)]
set via_height [dbu $::env(SPARE_VIA_HEIGHT)]
array set wire_bins {}

# Spare cells keep further off the clock wires on the lower layers, so
# that no clock net gains coupling and the lane's clock arrival stays
# that of release 1.0.
set clock_layers    $::env(SPARE_CLOCK_LAYERS)
set clock_clearance [dbu $::env(SPARE_CLOCK_CLEARANCE)]

proc bin_box {layer x0 y0 x1 y1} {
  for {set bx [expr {$x0 / $::bin_size}]} {$bx <= $x1 / $::bin_size} {incr bx} {
    for {set by [expr {$y0 / $::bin_size}]} {$by <= $y1 / $::bin_size} {incr by} {
      lappend ::wire_bins($layer,$bx,$by) [list $x0 $y0 $x1 $y1]
    }
  }
}

set shape  [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      if {[lsearch -exact $clear_layers $layer] >= 0} {
        bin_box $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
      if {[$net getSigType] eq "CLOCK" && [lsearch -exact $clock_layers $layer] >= 0} {
        bin_box clock [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}

# Shapes of a cell on those layers, supply pins aside, in a row of the
# given orientation.
proc cell_shapes {master_name orient} {
  if {[info exists ::shape_cache($master_name,$orient)]} {
    return $::shape_cache($master_name,$orient)
  }
  set master [$::db findMaster $master_name]
  set height [$master getHeight]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  set result {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [lsearch -exact $::clear_layers [$layer getName]] < 0} {
      continue
    }
    if {$orient eq "MX"} {
      lappend result [list [$layer getName] [$box xMin] [expr {$height - [$box yMax]}] [$box xMax] [expr {$height - [$box yMin]}]]
    } else {
      lappend result [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set ::shape_cache($master_name,$orient) $result
  return $result
}

proc near_clock {x0 y0 x1 y1} {
  set x0 [expr {$x0 - $::clock_clearance}]
  set y0 [expr {$y0 - $::clock_clearance}]
  set x1 [expr {$x1 + $::clock_clearance}]
  set y1 [expr {$y1 + $::clock_clearance}]
  for {set bx [expr {$x0 / $::bin_size}]} {$bx <= $x1 / $::bin_size} {incr bx} {
    for {set by [expr {$y0 / $::bin_size}]} {$by <= $y1 / $::bin_size} {incr by} {
      if {![info exists ::wire_bins(clock,$bx,$by)]} {
        continue
      }
      foreach wire $::wire_bins(clock,$bx,$by) {
        lassign $wire wx0 wy0 wx1 wy1
        if {$x0 < $wx1 && $wx0 < $x1 && $y0 < $wy1 && $wy0 < $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

# M1 shapes of a cell's signal pins, for the way in from M2.
proc pin_shapes {master_name orient} {
  if {[info exists ::pin_cache($master_name,$orient)]} {
    return $::pin_cache($master_name,$orient)
  }
  set master [$::db findMaster $master_name]
  set height [$master getHeight]
  set result {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "M1"} {
          continue
        }
        if {$orient eq "MX"} {
          lappend boxes [list [$box xMin] [expr {$height - [$box yMax]}] [$box xMax] [expr {$height - [$box yMin]}]]
        } else {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    lappend result $boxes
  }
  set ::pin_cache($master_name,$orient) $result
  return $result
}

# A pin can be reached when some stretch of one of its M1 shapes, as
# tall as a via, has no M2 wire within the spacing above it.
proc pin_reachable {boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set taken {}
    foreach wire [wires_near M2 [expr {$x0 - $::spacing}] $y0 [expr {$x1 + $::spacing}] $y1] {
      lassign $wire wx0 wy0 wx1 wy1
      lappend taken [list [expr {$wy0 - $::spacing}] [expr {$wy1 + $::spacing}]]
    }
    set free_from $y0
    foreach interval [lsort -integer -index 0 $taken] {
      lassign $interval low high
      if {$low - $free_from >= $::via_height} {
        return 1
      }
      set free_from [expr {max($free_from, $high)}]
    }
    if {$y1 - $free_from >= $::via_height} {
      return 1
    }
  }
  return 0
}

proc wires_near {layer x0 y0 x1 y1} {
  set result {}
  for {set bx [expr {$x0 / $::bin_size}]} {$bx <= $x1 / $::bin_size} {incr bx} {
    for {set by [expr {$y0 / $::bin_size}]} {$by <= $y1 / $::bin_size} {incr by} {
      if {![info exists ::wire_bins($layer,$bx,$by)]} {
        continue
      }
      foreach wire $::wire_bins($layer,$bx,$by) {
        lassign $wire wx0 wy0 wx1 wy1
        if {$x0 < $wx1 && $wx0 < $x1 && $y0 < $wy1 && $wy0 < $y1} {
          lappend result $wire
        }
      }
    }
  }
  return $result
}

proc group_clear {x y cells} {
  if {[near_clock $x $y [expr {$x + [cells_width $cells]}] [expr {$y + $::row_height}]]} {
    return 0
  }
  set orient [[dict get $::row_by_y $y] getOrient]
  foreach cell $cells {
    foreach box [cell_shapes $cell $orient] {
      lassign $box layer bx0 by0 bx1 by1
      set x0 [expr {$x + $bx0 - $::spacing}]
      set y0 [expr {$y + $by0 - $::spacing}]
      set x1 [expr {$x + $bx1 + $::spacing}]
      set y1 [expr {$y + $by1 + $::spacing}]
      for {set bx [expr {$x0 / $::bin_size}]} {$bx <= $x1 / $::bin_size} {incr bx} {
        for {set by [expr {$y0 / $::bin_size}]} {$by <= $y1 / $::bin_size} {incr by} {
          if {![info exists ::wire_bins($layer,$bx,$by)]} {
            continue
          }
          foreach wire $::wire_bins($layer,$bx,$by) {
            lassign $wire wx0 wy0 wx1 wy1
            if {$x0 < $wx1 && $wx0 < $x1 && $y0 < $wy1 && $wy0 < $y1} {
              return 0
            }
          }
        }
      }
    }
    foreach boxes [pin_shapes $cell $orient] {
      if {![pin_reachable [lmap box $boxes {
            lassign $box bx0 by0 bx1 by1
            list [expr {$x + $bx0}] [expr {$y + $by0}] [expr {$x + $bx1}] [expr {$y + $by1}]}]]} {
        return 0
      }
    }
    incr x [[$::db findMaster $cell] getWidth]
  }
  return 1
}

# ---- cluster places ------------------------------------------------------

# A group of cells takes the place nearest to its target, along the
# axes, in a free span with room for it, where it clears the wires
# above. A used span is cut where the group stands. A group that finds
# no such place within the tolerance is halved, and each half placed on
# its own, so that a cluster may take two or more rows beside its
# target.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set margin [expr {2 * $site_width}]
set tolerance [dbu $::env(SPARE_TOLERANCE)]

proc span_distance {y x width tx ty} {
  return [expr {abs($x + $width / 2 - $tx) + abs($y + $::row_height / 2 - $ty)}]
}

proc place_group {tx ty cells} {
  set width [cells_width $cells]
  set candidates {}
  set index 0
  foreach span $::spans {
    lassign $span y x0 x1
    if {$x1 - $x0 >= $width + 2 * $::margin} {
      set origin [lindex [[dict get $::row_by_y $y] getOrigin] 0]
      set low  [expr {$origin + (($x0 + $::margin - $origin + $::site_width - 1) / $::site_width) * $::site_width}]
      set high [expr {$origin + (($x1 - $::margin - $width - $origin) / $::site_width) * $::site_width}]
      if {$low <= $high} {
        set x [expr {min(max($tx - $width / 2, $low), $high)}]
        set x [expr {$origin + (($x - $origin) / $::site_width) * $::site_width}]
        set x [expr {max($x, $low)}]
        lappend candidates [list [span_distance $y $x $width $tx $ty] $index $low $high]
      }
    }
    incr index
  }

  set best ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance index low high
    if {$best ne "" && $distance >= [lindex $best 0]} {
      break
    }
    set y [lindex $::spans $index 0]
    set positions {}
    for {set x $low} {$x <= $high} {incr x $::site_width} {
      lappend positions [list [span_distance $y $x $width $tx $ty] $x]
    }
    foreach position [lsort -integer -index 0 $positions] {
      lassign $position distance x
      if {$best ne "" && $distance >= [lindex $best 0]} {
        break
      }
      if {[group_clear $x $y $cells]} {
        set best [list $distance $index $x]
        break
      }
    }
  }

  if {($best eq "" || [lindex $best 0] > $::tolerance) && [llength $cells] > 1} {
    set half [expr {[llength $cells] / 2}]
    return [concat [place_group $tx $ty [lrange $cells 0 [expr {$half - 1}]]] \
                   [place_group $tx $ty [lrange $cells $half end]]]
  }
  if {$best eq ""} {
    fail "no free place of [microns $width] um is left for $cells"
  }
  lassign $best distance index x
  lassign [lindex $::spans $index] y x0 x1
  set ::spans [lreplace $::spans $index $index [list $y $x0 $x] [list $y [expr {$x + $width}] $x1]]
  return [list [list $x $y $width $cells]]
}

# A target that falls on a macro moves out to the macro's nearest side.
proc off_macros {tx ty} {
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$tx <= [$box xMin] || $tx >= [$box xMax] || $ty <= [$box yMin] || $ty >= [$box yMax]} {
      continue
    }
    set sides [list [list [expr {$tx - [$box xMin]}] [expr {[$box xMin] - $::margin}] $ty] \
                    [list [expr {[$box xMax] - $tx}] [expr {[$box xMax] + $::margin}] $ty] \
                    [list [expr {$ty - [$box yMin]}] $tx [expr {[$box yMin] - $::margin}]] \
                    [list [expr {[$box yMax] - $ty}] $tx [expr {[$box yMax] + $::margin}]]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] step tx ty
  }
  return [list $tx $ty]
}

set clusters {}
foreach target [spare_targets] {
  lassign $target cluster tx ty kind
  lassign [off_macros [dbu $tx] [dbu $ty]] tx ty
  set tx [microns $tx]
  set ty [microns $ty]
  set cells [expr {$kind eq "tap" ? $tap_cells : $cluster_cells}]
  lappend clusters [list $cluster $tx $ty [place_group [dbu $tx] [dbu $ty] $cells]]
}

# ---- fill under the clusters ---------------------------------------------

# Only fill that a cluster overlaps is taken out. The rest of each span
# is filled again after the spares stand.
set removed {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set box [$inst getBBox]
  set owner ""
  foreach cluster $clusters {
    lassign $cluster cluster_name tx ty segments
    foreach segment $segments {
      lassign $segment x y width
      if {[$box yMin] == $y && [$box xMax] > $x && [$box xMin] < $x + $width} {
        set owner $cluster_name
      }
    }
  }
  if {$owner ne ""} {
    lappend removed [list [$inst getName] [[$inst getMaster] getName] $owner]
    odb::dbInst_destroy $inst
  }
}

# ---- spare cells and ties --------------------------------------------------

set vdd [$block findNet $::env(SPARE_POWER_NET)]
set vss [$block findNet $::env(SPARE_GROUND_NET)]

proc short_name {master_name} {
  return [string tolower [lindex [split $master_name _] 0]]
}

set map [open $report_dir/${name}_spare_map.tsv w]
puts $map "instance\tcell\tlevel\tcluster\tx_um\ty_um"
set spare_area 0
set spare_count 0
set tie_nets {}
set centres {}
foreach cluster $clusters {
  lassign $cluster cluster_name tx ty segments
  set tie_low  [odb::dbNet_create $block spare_${cluster_name}_tie_low]
  set tie_high ""
  lappend tie_nets [$tie_low getName]
  set index 0
  set insts {}
  set sum_x 0
  set sum_y 0
  foreach segment $segments {
    lassign $segment x y width cells
    set row [dict get $row_by_y $y]
    foreach cell $cells {
      set master [$db findMaster $cell]
      set inst [odb::dbInst_create $block $master [format "spare_%s_%02d_%s" $cluster_name $index [short_name $cell]]]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend insts $inst
      puts $map [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" [$inst getName] $cell $name $cluster_name [microns $x] [microns $y]]
      set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      set sum_x [expr {$sum_x + $x + [$master getWidth] / 2}]
      set sum_y [expr {$sum_y + $y + $row_height / 2}]
      incr x [$master getWidth]
      incr index
      incr spare_count
    }
  }
  lappend centres [list $cluster_name [microns [expr {$sum_x / $index}]] [microns [expr {$sum_y / $index}]] \
                        $tx $ty [llength $segments] $index]

  # The tie-low cell holds every gate input, the flop's clock, data,
  # scan enable and scan input. The tie-high cell drives only the reset
  # and set of a TAP cluster's flop, and is open elsewhere.
  foreach inst $insts {
    set master_name [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set pin [$mterm getName]
      switch [$mterm getSigType] {
        POWER  { $iterm connect $vdd; $iterm setSpecial; continue }
        GROUND { $iterm connect $vss; $iterm setSpecial; continue }
      }
      if {[string match $::env(SPARE_TIE_LOW_CELL) $master_name]} {
        $iterm connect $tie_low
      } elseif {[string match $::env(SPARE_TIE_HIGH_CELL) $master_name]} {
        set tie_high_inst $inst
      } elseif {[$mterm getIoType] eq "INPUT"} {
        if {[lsearch -exact $::env(SPARE_TIE_HIGH_PINS) $pin] >= 0} {
          if {$tie_high eq ""} {
            set tie_high [odb::dbNet_create $block spare_${cluster_name}_tie_high]
            lappend tie_nets [$tie_high getName]
          }
          $iterm connect $tie_high
        } else {
          $iterm connect $tie_low
        }
      }
    }
  }
  if {$tie_high ne ""} {
    [$tie_high_inst findITerm $::env(SPARE_TIE_HIGH_PIN)] connect $tie_high
  }
  foreach inst $insts {
    $inst setDoNotTouch 1
  }
}
close $map

# ---- fill around the clusters ----------------------------------------------

set before [llength [$block getInsts]]
filler_placement -prefix SPARE_FILL_ $fill_masters
set refill [expr {[llength [$block getInsts]] - $before}]

set file [open $report_dir/${name}_spare_fill.tsv w]
puts $file "removed\tcell\tcluster"
foreach entry $removed {
  puts $file [join $entry "\t"]
}
close $file

# ---- ties routed --------------------------------------------------------------

# Where SPARE_HOLD_NETS is 1, only the tie nets are new, and every other
# net keeps its wires. The detailed router loads wires in place but
# moves them to make way for new ones, and it ignores the plain wires of
# a special net. So for the route each other net is made special, with
# a copy of its wires as special wires, which the router takes as fixed
# shapes. The copies are removed afterwards. Where it is 0, the ties
# are routed with the others free to make way, and the stages after
# this one time the layout again.
set held {}
set copies {}
foreach net [$block getNets] {
  if {!$::env(SPARE_HOLD_NETS) || [$net isSpecial] || [lsearch -exact $tie_nets [$net getName]] >= 0} {
    continue
  }
  $net setSpecial
  lappend held $net
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set copy [odb::dbSWire_create $net ROUTED]
  lappend copies $copy
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $copy $via {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $copy [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
}

# Held ties keep to the lowest routing layers, below the clock trunks,
# so that no clock wire gains coupling from them.
if {$::env(SPARE_HOLD_NETS)} {
  lassign [split $::env(SPARE_TIE_LAYERS) -] tie_bottom tie_top
  set_routing_layers -signal $::env(SPARE_TIE_LAYERS) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
} else {
  set tie_bottom $::env(MIN_ROUTING_LAYER)
  set tie_top    $::env(MAX_ROUTING_LAYER)
}
global_route -start_incremental
global_route -end_incremental
route_added_nets $tie_bottom $tie_top
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

foreach copy $copies {
  odb::dbSWire_destroy $copy
}
foreach net $held {
  $net clearSpecial
}
foreach net_name $tie_nets {
  [$block findNet $net_name] setDoNotTouch 1
}
puts "spare: [llength $held] nets held, [llength $tie_nets] tie nets routed"

# ---- reports ---------------------------------------------------------------

set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [lsearch -exact $::env(PHYSICAL_CELLS) [$master getName]] >= 0
      || [string match spare_* [$inst getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set share [expr {100.0 * $spare_area / $cell_area}]
puts [format "spare: %d clusters, %d cells, %.2f um2, %.2f%% of %.1f um2 of cells" \
  [llength $clusters] $spare_count $spare_area $share $cell_area]
puts "spare: [llength $removed] fill cells removed, $refill placed again, [llength $tie_nets] tie nets"
if {$share > $::env(SPARE_AREA_PCT)} {
  fail [format "spare cells take %.2f%% of the cell area, above %s%%" $share $::env(SPARE_AREA_PCT)]
}

set file [open $report_dir/${name}_spare_clusters.tsv w]
puts $file "cluster\tx_um\ty_um\ttarget_x_um\ttarget_y_um\trows\tcells"
foreach centre $centres {
  puts $file [format "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%d\t%d" {*}$centre]
}
close $file

spare_reach $centres

set faults [wiring_faults]
set markers [routed_markers $report_dir/spare.drc.rpt]
puts "spare: wiring faults $faults, router markers $markers"
if {$faults > 0 || $markers > 0} {
  fail "the routed ties leave $faults wiring faults and $markers router markers"
}
write_db [stage_file eco odb]
