# ------------------------------------------------------------------
# sizes.tcl   Top outline derived from the lane and the top netlist
# ------------------------------------------------------------------

set db              [ord::get_db]
set site            [[lindex [$db getLibs] 0] findSite $::env(SITE)]
set row_height      [microns [$site getHeight]]

set lane_master     [$db findMaster $::env(LANE_NAME)]
set lane_width      [microns [$lane_master getWidth]]
set lane_height     [microns [$lane_master getHeight]]
set lane_count      [llength [macro_instances $::env(LANE_NAME)]]

set macro_master    [$db findMaster $::env(MACRO_NAME)]
set macro_width     [microns [$macro_master getWidth]]
set macro_height    [microns [$macro_master getHeight]]
set bank_count      [llength [macro_instances $::env(MACRO_NAME)]]
set bank_area       [expr {$bank_count * $macro_width * $macro_height}]

set flop_count      [llength [scan_candidates]]
set gate_count      [llength [clock_gates]]
set scan_area       [post_scan_cell_area]
set lockup_area     [expr {($::env(SCAN_SEGMENTS) + $gate_count) * [master_area $::env(LOCKUP_CELL)]}]
set clock_area      [expr {$flop_count / $::env(CLOCK_SINKS_PER_BUFFER) * [master_area $::env(CLOCK_BUFFER)]}]
set hold_area       [expr {$flop_count * $::env(HOLD_BUFFERS_PER_FLOP) * [master_area $::env(HOLD_BUFFER)]}]
set cell_area       [expr {$scan_area + $lockup_area + $clock_area + $hold_area}]
set south_area      [expr {[module_cell_area $::env(SOUTH_MODULES)] / $scan_area * $cell_area}]

set utilization     [expr {$::env(CORE_UTILIZATION) / 100.0}]
set tap_share       [expr {[master_area $::env(TAP_CELL)] / $row_height / $::env(TAP_DISTANCE)}]
set own_area        [expr {($cell_area + $bank_area) / ($utilization - $tap_share)}]

set width_grid      $::env(WIDTH_GRID)
set edge_x          $::env(EDGE_X)
set pair_width      [expr {2 * $macro_width + $::env(BANK_CHANNEL)}]
set bank_rows       $::env(BANK_ROWS)
set pairs_per_row   [expr {$bank_count / 2 / $bank_rows}]
set bank_row_width  [expr {$pairs_per_row * $pair_width}]
set corridor_min    [snap_up $::env(CORRIDOR_MIN) $width_grid]

# The die is as wide as the widest of a bank row with its edges, the
# lane with its corridors, and the part's given width.
set die_width       [snap_up [expr {max($bank_row_width + 2 * $edge_x, $lane_width + 2 * $corridor_min, $::env(DIE_WIDTH_MIN))}] $width_grid]
set core_margin     $row_height

set pair_gap        [snap_down [expr {($die_width - $pairs_per_row * $pair_width) / ($pairs_per_row + 1)}] $width_grid]
set row_gap         $::env(BANK_ROW_GAP)
set bank_strip_min  [expr {$bank_rows * $macro_height + ($bank_rows + 1) * $row_gap}]

set lane_stack      [expr {$lane_count * $lane_height + 2 * $::env(LANE_CHANNEL)}]
set fixed_height    [expr {$::env(NORTH_EDGE) + $lane_stack + 2 * $core_margin}]
set strip_height    [expr {$own_area / $die_width - 2 * $::env(LANE_CHANNEL) - $::env(NORTH_EDGE)}]
set south_strip     [snap_up [expr {max($::env(SOUTH_STRIP_MIN), $south_area / $utilization / $die_width)}] $row_height]
set bank_strip      [snap_up [expr {max($bank_strip_min, $strip_height - $south_strip)}] $row_height]
set die_height      [expr {$fixed_height + $bank_strip + $south_strip}]
set aspect_ratio    [expr {$die_height / $die_width}]

set south_top       [expr {$core_margin + $south_strip}]
set lane3_y         $south_top
set lane2_y         [expr {$lane3_y + $lane_height + $::env(LANE_CHANNEL)}]
set bank_bottom     [expr {$lane2_y + $lane_height}]
set bank_top        [expr {$bank_bottom + $bank_strip}]
set lane1_y         $bank_top
set lane0_y         [expr {$lane1_y + $lane_height + $::env(LANE_CHANNEL)}]
set lane_x          [snap_down [expr {($die_width - $lane_width) / 2}] $width_grid]

set corridor_west   $lane_x
set corridor_east   [expr {$die_width - $lane_x - $lane_width}]

set core_left       $core_margin
set core_bottom     $core_margin
set core_right      [expr {$die_width - $core_margin}]
set core_top        [expr {$die_height - $core_margin}]
set bank_slack      [expr {($bank_strip - $bank_rows * $macro_height) / ($bank_rows + 1)}]

report_sizes {
  row_height lane_width lane_height macro_width macro_height flop_count gate_count lane_x
  scan_area lockup_area clock_area hold_area cell_area south_area bank_area own_area
  bank_rows pair_gap bank_strip south_strip die_width die_height aspect_ratio
  lane0_y lane1_y bank_bottom lane2_y lane3_y corridor_west corridor_east bank_slack
}
