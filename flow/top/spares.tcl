# ------------------------------------------------------------------
# spares.tcl   Top spare clusters beside the units
# ------------------------------------------------------------------

# Cells of a unit, or of an edge region, as centre points in microns.
proc unit_points {unit} {
  set block [ord::get_db_block]
  set lanes [lane_span]
  set points {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [lsearch -exact $::env(PHYSICAL_CELLS) [$master getName]] >= 0} {
      continue
    }
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch $unit {
      west    { set member [expr {$x < [lindex $lanes 0]}] }
      east    { set member [expr {$x > [lindex $lanes 1]}] }
      default { set member [string match "$unit.*" [$inst getName]] }
    }
    if {$member} {
      lappend points [list $x $y]
    }
  }
  return $points
}

# West and east ends of the lane partitions.
proc lane_span {} {
  set low ""
  set high ""
  foreach inst [macro_instances $::env(LANE_NAME)] {
    set box [$inst getBBox]
    set low  [expr {$low eq "" ? [microns [$box xMin]] : min($low, [microns [$box xMin]])}]
    set high [expr {$high eq "" ? [microns [$box xMax]] : max($high, [microns [$box xMax]])}]
  }
  return [list $low $high]
}

# A unit's cells are cut into as many groups as it gets clusters, along
# the longer side of their extent, and each cluster aims at the median
# of its group.
proc spare_targets {} {
  set targets {}
  foreach entry $::env(SPARE_UNITS) {
    lassign [split $entry :] unit count
    set points [unit_points $unit]
    if {[llength $points] < $count} {
      fail "unit $unit has [llength $points] placed cells"
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $points]
    set size [expr {double([llength $sorted]) / $count}]
    set kind [expr {$unit eq $::env(SPARE_TAP_UNIT) ? "tap" : "core"}]
    for {set group 0} {$group < $count} {incr group} {
      set members [lrange $sorted [expr {int($group * $size)}] [expr {int(($group + 1) * $size) - 1}]]
      set gx [lsort -real [lmap point $members {lindex $point 0}]]
      set gy [lsort -real [lmap point $members {lindex $point 1}]]
      set middle [expr {[llength $members] / 2}]
      lappend targets [list [format "%s_%d" [string trimleft [string map {u_ ""} $unit] _] $group] \
        [lindex $gx $middle] [lindex $gy $middle] $kind]
    }
  }
  return $targets
}

# Each unit's distance to its nearest cluster is reported.
proc spare_reach {clusters} {
  set file [open $::report_dir/$::name\_spare_reach.tsv w]
  puts $file "group\tcells\tworst_um\tworst_manhattan_um\tmean_um"
  foreach entry $::env(SPARE_UNITS) {
    set unit [lindex [split $entry :] 0]
    set points [unit_points $unit]
    lassign [cluster_distances $points $clusters] worst mean worst_manhattan
    puts $file [format "%s\t%d\t%.1f\t%.1f\t%.1f" $unit [llength $points] $worst $worst_manhattan $mean]
    puts [format "spare reach: %s, %d cells, nearest cluster at most %.1f um (%.1f um along the axes), mean %.1f um" \
      $unit [llength $points] $worst $worst_manhattan $mean]
  }
  close $file
}
