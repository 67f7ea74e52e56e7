# ------------------------------------------------------------------
# global_place.tcl   Global placement with scan stitching
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common/util.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/scan_ports.tcl

load_stage [stage_file scan odb]
set_dont_use $::env(DONT_USE)

# ---- registers of pin-side ports ---------------------------------------

# Registers that take a listed input or drive a listed output, directly
# or through one or two gates, are found in the netlist as synthesis
# left it and moved to their pin after placement, with the gates
# between. Release 1.2's pins spread the configuration link over the
# south edge, and at 800 ps the link leaves 295 ps inside the block. A
# cell that feeds many loads, such as the port enable, stays where its
# loads put it.
proc output_loads {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr count [expr {[llength [[$iterm getNet] getITerms]] - 1}]
    }
  }
  return $count
}

set pin_side {}
foreach port [get_ports -quiet $::env(PIN_SIDE_PORTS)] {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  set nets  [list [$bterm getNet]]
  set register ""
  set between  {}
  for {set depth 0} {$depth < 3 && $register eq "" && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp $::env(SCAN_CELL_REGEXP) [[$inst getMaster] getName]] && [output_loads $inst] <= 8} {
          set register $inst
          break
        }
        if {[get_property $port direction] eq "input" || [$iterm isInputSignal] || [output_loads $inst] > 8} {
          continue
        }
        lappend between $inst
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
      if {$register ne ""} {
        break
      }
    }
    set nets $next
  }
  if {$register ne ""} {
    lappend pin_side [list $bterm $register {*}$between]
  }
}

# ---- first placement ----------------------------------------------

global_placement -density $::env(PLACE_DENSITY)

# ---- scan chains ---------------------------------------------------

set scan_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp $::env(SCAN_CELL_REGEXP) [[$inst getMaster] getName]]} {
    lappend scan_cells $inst
  }
}
lassign [stitch_segments $scan_cells $::env(SCAN_SEGMENTS)] chains latches
write_chains $chains $::env(REPORTS_DIR)/scan_chains.txt
puts "scan stitch: [llength $scan_cells] cells, [llength $chains] segments, $latches lockup latches"
global_connect

# ---- timed placement -------------------------------------------------

global_placement -density $::env(PLACE_DENSITY) -timing_driven -skip_initial_place {*}$::env(PLACE_ARGS)

# ---- port registers beside their pins ---------------------------------

set moved 0
foreach entry $pin_side {
  set bterm [lindex $entry 0]
  set pin   [lindex [$bterm getBPins] 0]
  set box   [$pin getBBox]
  set core  [[ord::get_db_block] getCoreArea]
  foreach inst [lrange $entry 1 end] {
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], ([$box yMin] + [$box yMax]) / 2))}]
    $inst setLocation $x $y

    # A region beside the pin admits only its own group, so the cell
    # joins that group.
    foreach group [[ord::get_db_block] getGroups] {
      set region [$group getRegion]
      if {$region eq "NULL"} {
        continue
      }
      foreach area [$region getBoundaries] {
        if {$x >= [$area xMin] && $x < [$area xMax] && $y >= [$area yMin] && $y < [$area yMax]
            && [$inst getGroup] eq "NULL"} {
          $group addInst $inst
        }
      }
    }
  }
  incr moved
}
puts "port registers: $moved of [llength [get_ports -quiet $::env(PIN_SIDE_PORTS)]] ports have a register moved beside their pin"

# The stage ends legal, so that its layout can be checked and handed on.
detailed_placement

check_endpoints
check_supplies
check_macros
report_stage global
save_stage global
