# ------------------------------------------------------------------
# detail_place.tcl   Repair and legal placement
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common/util.tcl

load_stage [stage_file global odb]
set_dont_use $::env(DONT_USE)

# Every switching port gets a buffer of its own between the pin and
# the logic behind it.
buffer_ports

# The placer's port buffering leaves out inputs that the SDC does not
# clock, such as the reset, so those get their buffer here.
foreach port [all_inputs] {
  set name [get_full_name $port]
  set net  [[[ord::get_db_block] findBTerm $name] getNet]
  if {$net eq "NULL" || $name in $::env(CLOCK_PORTS)} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match $::env(PORT_BUFFER_PATTERN) [$first getName]]} {
    continue
  }
  set label [regsub -all {\W} $name _]
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] \
    -buffer_name input_$label -net_name ${label}_buffered
}

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Loads that repair left on an input pin beside its buffers get a
# buffer of their own, where the level asks for it.
if {[info exists ::env(PORT_BUFFER_AFTER_REPAIR)] && $::env(PORT_BUFFER_AFTER_REPAIR)} {
  buffer_port_loads kept
}

detailed_placement
optimize_mirroring
check_placement

check_endpoints
check_supplies
check_macros
check_placed
report_stage place
save_stage place
