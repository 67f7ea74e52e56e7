# ------------------------------------------------------------------
# scan_swap.tcl   Replace core flops by their scan twins
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common/util.tcl

load_stage [stage_file floorplan odb]

set block     [ord::get_db_block]
set scan_en   [[$block findBTerm scan_en] getNet]
set swapped   0

# The twin keeps the name, place, group and nets of the flop. SE goes to
# scan_en at once, and SI stays open until the chains are stitched.
foreach inst [scan_candidates] {
  set name     [$inst getName]
  set master   [$inst getMaster]
  set twin     [[ord::get_db] findMaster [scan_twin [$master getName]]]
  if {$twin eq "NULL"} {
    fail "no scan twin for [$master getName]"
  }
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set status   [$inst getPlacementStatus]
  set group    [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setLocation {*}$location
    $scan_inst setOrient $orient
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

global_connect
puts "scan swap: $swapped flops"
set file [open $::env(REPORTS_DIR)/scan_swap.txt w]
puts $file "swapped $swapped"
close $file

check_supplies
save_stage scan
