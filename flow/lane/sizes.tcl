# ------------------------------------------------------------------
# sizes.tcl   Lane outline derived from the synthesized netlist
# ------------------------------------------------------------------

set db            [ord::get_db]
set block         [ord::get_db_block]
set site          [[lindex [$db getLibs] 0] findSite $::env(SITE)]
set row_height    [microns [$site getHeight]]
set site_width    [microns [$site getWidth]]

set macro_master  [$db findMaster $::env(MACRO_NAME)]
set macro_width   [microns [$macro_master getWidth]]
set macro_height  [microns [$macro_master getHeight]]
set macro_count   [llength [macro_instances]]
set macro_area    [expr {$macro_count * $macro_width * $macro_height}]

set flop_count    [llength [scan_candidates]]
set gate_count    [llength [clock_gates]]
set scan_area     [post_scan_cell_area]
set lockup_area   [expr {($::env(SCAN_SEGMENTS) + $gate_count) * [master_area $::env(LOCKUP_CELL)]}]
set clock_area    [expr {$flop_count / $::env(CLOCK_SINKS_PER_BUFFER) * [master_area $::env(CLOCK_BUFFER)]}]
set hold_area     [expr {$flop_count * $::env(HOLD_BUFFERS_PER_FLOP) * [master_area $::env(HOLD_BUFFER)]}]
set cell_area     [expr {$scan_area + $lockup_area + $clock_area + $hold_area}]

set core_rows     $::env(CORE_ROWS)
set core_height   [expr {$core_rows * $row_height}]
set tap_share     [expr {[master_area $::env(TAP_CELL)] / $row_height / $::env(TAP_DISTANCE)}]
set utilization   [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area     [expr {($cell_area + $macro_area) / ($utilization - $tap_share)}]
set width_grid    $::env(WIDTH_GRID)
set margin_x      $::env(CORE_MARGIN_X)
set margin_y      $::env(CORE_MARGIN_Y)

set die_width     [snap_up [expr {$core_area / $core_height + 2 * $margin_x}] $width_grid]
set die_height    [expr {$core_height + 2 * $margin_y}]
set core_left     $margin_x
set core_right    [expr {$die_width - $margin_x}]
set core_bottom   $margin_y
set core_top      [expr {$margin_y + $core_height}]
set core_width    [expr {$core_right - $core_left}]

set macro_x       [snap_down [expr {$core_left + $core_width / 3.0 - $macro_width / 2.0}] $width_grid]
set macro_y       [snap_up $core_bottom $::env(MACRO_PIN_PITCH)]

# The SRAM steps east until its halo begins just past the end of a pair
# of M5 straps, no more than the largest gap away, so that the rows
# ending at the halo are fed from beside them, and until its own west
# edge stands clear of every pair. A pair under the halo gets no vias
# to the rails, and clock buffers at the row ends then read the lane's
# worst drop. A pair over the SRAM's west edge lands vias on its M4
# supply bars beside the M4 pins, closer than the M4 spacing rule.
if {$::env(MACRO_STRAP_PAIR) ne ""} {
  lassign $::env(MACRO_STRAP_PAIR) strap_offset strap_pitch pair_width largest_gap edge_clearance
  set halo_x $::env(MACRO_HALO_X)
  while 1 {
    set past_pair [expr {fmod($macro_x - $halo_x - $core_left - $strap_offset, $strap_pitch) - $pair_width}]
    set edge_pair [expr {fmod($macro_x - $core_left - $strap_offset, $strap_pitch)}]
    set edge_clear [expr {$edge_pair >= $pair_width + $edge_clearance && $edge_pair <= $strap_pitch - $edge_clearance}]
    if {$past_pair >= 0 && $past_pair <= $largest_gap && $edge_clear} {
      break
    }
    set macro_x [expr {$macro_x + $width_grid}]
  }
}

report_sizes {
  row_height site_width macro_width macro_height flop_count gate_count
  scan_area lockup_area clock_area hold_area cell_area macro_area core_area
  core_width core_height die_width die_height macro_x macro_y
}
