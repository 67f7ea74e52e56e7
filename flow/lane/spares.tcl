# ------------------------------------------------------------------
# spares.tcl   Lane spare-cluster grid and reach
# ------------------------------------------------------------------

# A regular grid over the rows beside the SRAM, which stands the full
# height of the core. The columns are shared between the stretches of
# core west and east of it by their widths, and the rows of the grid
# split the height evenly. Each cluster aims at the centre of its cell.
proc spare_targets {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo [dbu $::env(MACRO_HALO_X)]
  set stretches [list [list [$core xMin] [$core xMax]]]
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    set cut {}
    foreach stretch $stretches {
      lassign $stretch low high
      if {[$box xMax] + $halo <= $low || [$box xMin] - $halo >= $high} {
        lappend cut $stretch
        continue
      }
      if {[$box xMin] - $halo > $low} {
        lappend cut [list $low [expr {[$box xMin] - $halo}]]
      }
      if {[$box xMax] + $halo < $high} {
        lappend cut [list [expr {[$box xMax] + $halo}] $high]
      }
    }
    set stretches $cut
  }

  set total 0
  foreach stretch $stretches {
    incr total [expr {[lindex $stretch 1] - [lindex $stretch 0]}]
  }
  set columns $::env(SPARE_COLUMNS)
  set rows    $::env(SPARE_ROWS)
  set pitch_y [expr {[microns [$core dy]] / $rows}]
  set targets {}
  set given 0
  set share_sum 0.0
  set column 0
  foreach stretch $stretches {
    lassign $stretch low high
    set share_sum [expr {$share_sum + double($high - $low) / $total * $columns}]
    set count [expr {int(round($share_sum)) - $given}]
    incr given $count
    set pitch_x [expr {[microns [expr {$high - $low}]] / max($count, 1)}]
    for {set index 0} {$index < $count} {incr index} {
      for {set row 0} {$row < $rows} {incr row} {
        lappend targets [list [format "grid_%d_%d" $row $column] \
          [expr {[microns $low] + ($index + 0.5) * $pitch_x}] \
          [expr {[microns [$core yMin]] + ($row + 0.5) * $pitch_y}] core]
      }
      incr column
    }
  }
  return $targets
}

# Every register of the lane must lie within the reach of a cluster.
proc spare_reach {clusters} {
  set registers [register_points]
  lassign [cluster_distances $registers $clusters] worst mean worst_manhattan
  puts [format "spare reach: %d registers, nearest cluster at most %.1f um (%.1f um along the axes), mean %.1f um, worst at %s" \
    [llength $registers] $worst $worst_manhattan $mean $::worst_point]
  set file [open $::report_dir/$::name\_spare_reach.tsv w]
  puts $file "group\tcells\tworst_um\tworst_manhattan_um\tmean_um"
  puts $file [format "registers\t%d\t%.1f\t%.1f\t%.1f" [llength $registers] $worst $worst_manhattan $mean]
  close $file
  if {$worst > $::env(SPARE_REACH)} {
    fail [format "a register lies %.1f um from the nearest spare cluster, beyond %s um" $worst $::env(SPARE_REACH)]
  }
}
