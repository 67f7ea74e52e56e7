# ------------------------------------------------------------------
# eco.tcl   Repair of the routed layout on extracted wires
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common/util.tcl

set ::clock_tree_built 1
load_stage [stage_file route odb] $::env(CORNERS)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Extraction alone annotates no timing, so its wires are written and
# read back for each corner.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_route.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_route.spef
}

# Port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. Read before the wires,
# they picked one 6 ps later at FF than sign-off's, and hold repair fell
# short by as much at the configuration inputs (layout tries).
read_constraints
set_propagated_clock [all_clocks]
report_stage route ""

# ---- blocks against the register tree, on extracted wires ----------------

# The long wires that feed the lanes' clock pins came out 5 to 12 ps
# faster extracted than estimated at the clock tree, while the top's own
# tree moved by 1 ps (layout tries on the new netlist). The buffers that
# feed each lane are set to the flavours, of those in
# BLOCK_TRIM_FLAVOURS, that bring its registers nearest the top's
# registers, as the mean of the rising and the falling edge. The top's
# deeper tree comes later on the falling edge than the lanes, and the
# rising edge alone left 13.5 ps of the falling edge's skew limit
# (layout T7). A flavour has the footprint and pins of the cell it
# replaces, so no wire changes.
# Sets the flavours of the buffers that feed a block's clock pin, up to
# BLOCK_TRIM_CHAIN of them, and returns the block's offset from the
# register mean, as the mean of both edges.
proc trim_block {inst root register_mean register_fall} {
  set iterm [$inst findITerm $::env(BLOCK_CLOCK_PIN)]
  set pin   [iterm_pin $iterm]
  set chain {}
  set net   [$iterm getNet]
  while {[llength $chain] < $::env(BLOCK_TRIM_CHAIN) && $net ne $root} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set choices {{}}
  foreach buffer $chain {
    set next {}
    foreach choice $choices {
      foreach flavour $::env(BLOCK_TRIM_FLAVOURS) {
        lappend next [concat $choice [list $flavour]]
      }
    }
    set choices $next
  }
  set originals [lmap buffer $chain {[$buffer getMaster] getName}]
  set best ""
  foreach choice $choices {
    foreach buffer $chain original $originals flavour $choice {
      $buffer swapMaster [[ord::get_db] findMaster [regsub {_[A-Z]+$} $original _$flavour]]
    }
    set slew    [get_property $pin slew_max]
    set arrival [expr {[pin_arrival $pin slow] + [block_clock_latency $::env(BLOCK_SLOW_LIB) $slew]}]
    set fall    [expr {[pin_fall_arrival $pin slow] + [block_clock_latency $::env(BLOCK_SLOW_LIB) $slew fall]}]
    set offset  [expr {($arrival - $register_mean + $fall - $register_fall) / 2.0}]
    if {$best eq "" || abs($offset) < abs([lindex $best 2])} {
      set best [list $choice $arrival $offset $fall]
    }
  }
  foreach buffer $chain original $originals flavour [lindex $best 0] {
    $buffer swapMaster [[ord::get_db] findMaster [regsub {_[A-Z]+$} $original _$flavour]]
  }
  puts [format "block trim: %s registers at %.1f and %.1f ps against %.1f and %.1f ps, flavours %s" \
    [$inst getName] [lindex $best 1] [lindex $best 3] $register_mean $register_fall [lindex $best 0]]
  return [lindex $best 2]
}

# Extracts the routed wires and reads them for each corner.
proc read_extracted {rules} {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_route.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_route.spef
  }
}

if {$::env(BLOCK_NAMES) ne "" && $::env(BLOCK_TRIM_FLAVOURS) ne ""} {
  set register_mean [mean_clock_arrival $::env(CLOCK_PORT) slow]
  set register_fall [mean_fall_arrival slow]
  set root [[[ord::get_db_block] findBTerm $::env(CLOCK_PORT)] getNet]
  set early {}
  foreach name $::env(BLOCK_NAMES) {
    foreach inst [macro_instances $name] {
      set offset [trim_block $inst $root $register_mean $register_fall]
      if {$::env(BLOCK_TRIM_DELAY_LIMIT) ne "" && $offset < -$::env(BLOCK_TRIM_DELAY_LIMIT)} {
        lappend early $inst
      }
    }
  }

  # A block that stays early with every flavour gets a delay buffer
  # between its last feed buffer and its pin, and the flavours are set
  # again with it. The feed of lane 0, the longest, came out 12 ps
  # faster extracted than estimated, and its registers stayed 10 ps
  # before the mean with every buffer in the slowest flavour, which set
  # the skew across the hierarchy (layout T39). The buffer is placed
  # and its two nets routed, and the wires extracted again, before the
  # flavours are set.
  if {[llength $early]} {
    global_route -start_incremental
    remove_fillers
    set touched {}
    foreach inst $early {
      set iterm  [$inst findITerm $::env(BLOCK_CLOCK_PIN)]
      set feed   [[net_driver [$iterm getNet]] getInst]
      set box    [$feed getBBox]
      insert_buffer -buffer_cell $::env(BLOCK_TRIM_DELAY_CELL) -load_pins [list [$inst getName]/[[$iterm getMTerm] getName]] \
        -buffer_name [$inst getName]_clock_trim -net_name [$inst getName]_clock_trim \
        -location [list [microns [$box xMin]] [microns [$box yMin]]]
      lappend touched [$iterm getNet] [[$feed findITerm Y] getNet]
      puts "block delay: [$inst getName] takes $::env(BLOCK_TRIM_DELAY_CELL) after [$feed getName]"
    }
    detailed_placement
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    foreach net $touched {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -droute_end_iter 64
    read_extracted $rules
    read_constraints
    set_propagated_clock [all_clocks]
    set register_mean [mean_clock_arrival $::env(CLOCK_PORT) slow]
    set register_fall [mean_fall_arrival slow]
    foreach name $::env(BLOCK_NAMES) {
      foreach inst [macro_instances $name] {
        trim_block $inst $root $register_mean $register_fall
      }
    }
  }
}

# ---- repair ---------------------------------------------------------

repair_routed $::env(ECO_ROUNDS) $::env(SETUP_MARGIN) $::env(HOLD_MARGIN) $rules \
  $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)

set markers [finish_routes]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco.antenna.rpt]
puts "eco: markers $markers antenna $antennas wiring [wiring_faults]"

check_supplies
check_placed
report_stage eco ""
save_stage eco
