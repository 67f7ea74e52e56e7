# ------------------------------------------------------------------
# macros.tcl   Lanes, bank SRAMs and the south strip region
# ------------------------------------------------------------------

# ---- lanes ------------------------------------------------------------

# Lanes 2 and 3 are mirrored about the x axis, so the south edge of
# every lane, with its bank pins, faces the bank strip.
set lane_rows [list $lane0_y R0 $lane1_y R0 $lane2_y MX $lane3_y MX]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set name [format $::env(LANE_INSTANCE_FORMAT) $lane]
  lassign [lrange $lane_rows [expr {2 * $lane}] [expr {2 * $lane + 1}]] y orient
  place_macro -macro_name $name -location [list $lane_x $y] -orientation $orient
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  keepout $inst 0 $::env(LANE_HALO)
}

# ---- bank SRAMs -------------------------------------------------------

# Banks go in facing pairs around a channel that holds their address
# and return muxes: the west one flipped (FN, given as MY), the east
# one plain (N).
set banks [lsort -dictionary [lmap inst [macro_instances $::env(MACRO_NAME)] {$inst getName}]]
set bank 0
for {set row 0} {$row < $bank_rows} {incr row} {
  set y [snap_up [expr {$bank_bottom + $bank_slack + $row * ($macro_height + $bank_slack)}] $::env(MACRO_PIN_PITCH)]
  for {set pair 0} {$pair < $pairs_per_row} {incr pair} {
    set x [expr {$pair_gap + $pair * ($pair_width + $pair_gap)}]
    place_macro -macro_name [lindex $banks $bank] -location [list $x $y] -orientation MY
    place_macro -macro_name [lindex $banks [expr {$bank + 1}]] \
      -location [list [expr {$x + $macro_width + $::env(BANK_CHANNEL)}] $y] -orientation R0
    incr bank 2
  }
}
foreach inst [macro_instances $::env(MACRO_NAME)] {
  $inst setPlacementStatus FIRM
  keepout $inst $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y)
}

# ---- south strip ------------------------------------------------------

set block  [ord::get_db_block]
set region [odb::dbRegion_create $block south_strip]
odb::dbBox_create $region [dbu $core_left] [dbu $core_bottom] [dbu $core_right] [dbu $south_top]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region south_strip]
foreach inst [$block getInsts] {
  foreach prefix $::env(SOUTH_MODULES) {
    if {[string match $prefix.* [$inst getName]]} {
      $group addInst $inst
    }
  }
  foreach pattern $::env(SOUTH_CELLS) {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
    }
  }
}

# ---- logic bands of the bank strip ----------------------------------

# Registers named in BAND_CELLS (band:pattern) are held in a logic band
# of the bank strip: south, middle or north of the bank rows, found
# from the placed banks. The band spans the core's width, and a band
# that holds nothing gets no region.
if {$::env(BAND_CELLS) ne ""} {
  set row_tops {}
  set row_bottoms {}
  foreach inst [macro_instances $::env(MACRO_NAME)] {
    lappend row_bottoms [[$inst getBBox] yMin]
    lappend row_tops [[$inst getBBox] yMax]
  }
  set row_bottoms [lsort -integer -unique $row_bottoms]
  set row_tops    [lsort -integer -unique $row_tops]
  set halo        [dbu $::env(MACRO_HALO_Y)]
  set bands [dict create \
    south  [list [dbu $bank_bottom] [expr {[lindex $row_bottoms 0] - $halo}]] \
    middle [list [expr {[lindex $row_tops 0] + $halo}] [expr {[lindex $row_bottoms end] - $halo}]] \
    north  [list [expr {[lindex $row_tops end] + $halo}] [dbu $bank_top]]]
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    foreach entry $::env(BAND_CELLS) {
      lassign [split $entry :] band pattern
      if {[string match $pattern [$inst getName]]} {
        dict lappend members $band $inst
        break
      }
    }
  }
  dict for {band insts} $members {
    lassign [dict get $bands $band] low high
    set region [odb::dbRegion_create $block ${band}_band]
    odb::dbBox_create $region [dbu $core_left] $low [dbu $core_right] $high
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region ${band}_band]
    foreach inst $insts {
      $group addInst $inst
    }
    puts "logic bands: [llength $insts] cells held in the $band band"
  }
}
