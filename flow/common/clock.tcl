# ------------------------------------------------------------------
# clock.tcl   Clock tree and repair at both corners
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common/util.tcl

load_stage [stage_file place odb] $::env(CORNERS)
set_dont_use $::env(DONT_USE)

# ---- macro clock pins -----------------------------------------------

# The tree builder would give the SRAMs and hardened blocks a macro
# tree of their own. Their clock pins are taken off the root here and
# joined to the register tree once it stands.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [macro_instances $::env(MACRO_NAME)] {
  set iterm [$inst findITerm $::env(MACRO_CLOCK_PIN)]
  lappend sram_clocks $iterm [$iterm getNet]
  $iterm disconnect
}
set block_clocks {}
foreach name $::env(BLOCK_NAMES) {
  foreach inst [macro_instances $name] {
    set iterm [$inst findITerm $::env(BLOCK_CLOCK_PIN)]
    lappend block_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# ---- clock gates -----------------------------------------------------

# The gates come from synthesis in another flavour than the clock
# buffers, and the two scale apart between corners. A tree balanced at
# the slow corner then reaches gated registers about 35 ps early at the
# fast one. The gates take the buffers' flavour.
foreach inst [clock_gates] {
  set twin [regsub {_[A-Z]+$} [[$inst getMaster] getName] "_$::env(CLOCK_FLAVOUR)"]
  $inst swapMaster [[ord::get_db] findMaster $twin]
}

# ---- split clock gates ------------------------------------------------

# A gate whose enable comes late from a port must be clocked late, and
# its registers still near the mean arrival, so the branch below it
# must be short. Such a gate is split into strong copies that each
# drive a small group of its registers with no buffer between. Where
# the builder balances gated branches poorly, every gate is split.
set late_groups {}
set late_gates {}
set latch_gates {}
set split_gates [port_enabled_gates $::env(LATE_GATE_PORTS)]
if {$::env(SPLIT_ALL_GATES)} {
  set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
  set split_gates [lmap gate [clock_gates] {
    expr {[[$gate findITerm $::env(GATE_CLOCK_PIN)] getNet] eq $clock_net ? $gate : [continue]}
  }]
}
# Gates whose enable comes from registers early in the cycle and whose
# registers idle over the workload are split into wide groups, since
# each copy and its share of a late-gate buffer take every clock edge.
foreach gate $split_gates {
  $gate swapMaster [[ord::get_db] findMaster $::env(LATE_GATE_CELL)]
  set group_size $::env(LATE_GATE_GROUP_SIZE)
  foreach pattern $::env(WIDE_GATE_PATTERNS) {
    if {[string match $pattern [$gate getName]]} {
      set group_size $::env(WIDE_GATE_GROUP_SIZE)
    }
  }
  lassign [split_clock_gate $gate $group_size] copies latch_copies
  lappend late_groups $copies
  set late_gates [concat $late_gates $copies $latch_copies]
  set latch_gates [concat $latch_gates $latch_copies]
}
if {[llength $late_gates]} {
  global_connect
  detailed_placement
  set_cts_config -skip_nets [lmap gate $late_gates {[[$gate findITerm $::env(GATE_OUTPUT_PIN)] getNet] getName}]
}

# ---- tree -----------------------------------------------------------

set_cts_config -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
build_clock_tree $::env(CTS_MAX_SKEW) -apply_ndr none

set root [[$block findBTerm $::env(CLOCK_PORT)] getNet]

# ---- split gates on the tree -----------------------------------------

# The copies of each late gate are taken in groups of neighbours, and
# each group shares a buffer of its own, hung where the group's
# registers land nearest LATE_GATE_OFFSET after the mean arrival. The
# enable then gains the time that the rest of the tree takes, and the
# port registers stay within the skew that sign-off allows at ports.
# A single buffer for 25 copies drove 66 fF in 82 ps at the top and put
# its registers 45 ps after the mean (layout T6), so the buffer's place
# on the tree is chosen by the registers' measured arrival.
if {[llength $late_groups]} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set register_mean [mean_clock_arrival $::env(CLOCK_PORT) slow]
  set target [expr {$register_mean + $::env(LATE_GATE_OFFSET)}]
  set group 0
  foreach copies $late_groups {
    for {set start 0} {$start < [llength $copies]} {incr start $::env(LATE_GATE_PER_BUFFER)} {
      set chunk [lrange $copies $start [expr {$start + $::env(LATE_GATE_PER_BUFFER) - 1}]]
      set first [lindex $chunk 0]
      set leaf  [nearest_leaf_net [$first findITerm $::env(GATE_CLOCK_PIN)] $root]
      set pins {}
      foreach gate $chunk {
        set clock_pin [$gate findITerm $::env(GATE_CLOCK_PIN)]
        $clock_pin disconnect
        $clock_pin connect $leaf
        lappend pins [$gate getName]/$::env(GATE_CLOCK_PIN)
      }
      insert_buffer -buffer_cell $::env(LATE_GATE_BUFFER) -load_pins $pins \
        -buffer_name late_gate_clock$group -net_name late_gate_clock$group
      set buffer [[net_driver [[$first findITerm $::env(GATE_CLOCK_PIN)] getNet]] getInst]
      set probes [lmap gate $chunk {gate_probe $gate}]
      set leaves [nearest_leaf_nets [$first findITerm $::env(GATE_CLOCK_PIN)] $root $::env(HANG_LEAVES)]
      lassign [hang_clock_buffer $buffer $leaves $root $probes $target $::env(LATE_GATE_TOLERANCE)] source arrival

      # Levels of the tree lie 40 to 50 ps apart. Small clock buffers
      # ahead of the driver give a finer step where the group is early.
      set step 0
      while {$arrival < $target - $::env(LATE_GATE_TOLERANCE) && $step < $::env(LATE_GATE_BUFFERS)} {
        set driver [[net_driver [[$first findITerm $::env(GATE_CLOCK_PIN)] getNet]] getInst]
        lassign [add_clock_delay $driver late_gate_delay${group}_$step {mean_pin_arrival $probes slow} $target] added arrival
        if {!$added} {
          break
        }
        incr step
      }
      puts [format "late gate: %s and %d copies on %s, registers at %.1f ps for a target of %.1f ps, %d delay buffers" \
        [$first getName] [expr {[llength $chunk] - 1}] [$source getName] $arrival $target $step]
      incr group
    }
  }
}

# ---- hardened blocks ahead of the registers ------------------------

# A block's registers sit behind its own tree, so its clock pin is
# joined where the register tree is earlier by that internal latency.
# A buffer of its own, placed at the source, then drives the wire to
# the pin, so that the long wire loads no net of the tree.
set block_arrivals {}
if {[llength $block_clocks]} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set register_mean [mean_clock_arrival $::env(CLOCK_PORT) slow]
  foreach {iterm old_net} $block_clocks {
    set inst    [$iterm getInst]
    set latency [block_clock_latency $::env(BLOCK_SLOW_LIB) 0]
    set target  [expr {$register_mean - $latency - $::env(BLOCK_DRIVER_DELAY)}]
    unset_clock_latency [iterm_pin $iterm]
    set source  [tree_net_at [nearest_leaf_net $iterm $root] $root $target slow]
    hang_count $source
    $iterm connect $source
    set driver  [net_driver $source]
    if {$driver eq "NULL"} {
      set box [[lindex [$source getBTerms] 0] getBBox]
    } else {
      set box [[$driver getInst] getBBox]
    }
    insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -load_pins [list [$inst getName]/[[$iterm getMTerm] getName]] \
      -buffer_name [$inst getName]_clock -net_name [$inst getName]_clock \
      -location [list [microns [$box xMin]] [microns [$box yMin]]]
    clock_tree_synthesis -clk_nets [list [[$iterm getNet] getName]] -apply_ndr none
    set pin     [iterm_pin $iterm]
    set arrival [pin_arrival $pin slow]
    set latency [block_clock_latency $::env(BLOCK_SLOW_LIB) [get_property $pin slew_max]]
    puts [format "block clock: %s on %s, pin at %.1f ps for a target of %.1f ps (registers %.1f, block %.1f)" \
      [$inst getName] [$source getName] $arrival [expr {$target + $::env(BLOCK_DRIVER_DELAY)}] $register_mean $latency]
    lappend block_arrivals [expr {$arrival + $latency}]
  }

  # Blocks that land earlier than the latest one by more than the
  # tolerance get small clock buffers ahead of their own buffer, so
  # that the lanes' registers meet one another across the hierarchy.
  set latest [lindex $block_arrivals 0]
  foreach arrival $block_arrivals {
    set latest [expr {max($latest, $arrival)}]
  }
  set balanced {}
  foreach {iterm old_net} $block_clocks arrival $block_arrivals {
    set inst [$iterm getInst]
    set pin  [iterm_pin $iterm]
    set step 0
    while {$arrival < $latest - $::env(BLOCK_BALANCE_TOLERANCE) && $step < $::env(BLOCK_BALANCE_STEPS)} {
      set first [[net_driver [$iterm getNet]] getInst]
      lassign [add_clock_delay $first [$inst getName]_clock_delay$step \
        {expr {[pin_arrival $pin slow] + [block_clock_latency $::env(BLOCK_SLOW_LIB) [get_property $pin slew_max]]}} $latest] added arrival
      if {!$added} {
        break
      }
      incr step
    }
    puts [format "block balance: %s registers at %.1f ps against the latest %.1f ps, %d delay buffers" \
      [$inst getName] $arrival $latest $step]
    lappend balanced $arrival
  }
  set block_arrivals $balanced
}

# ---- SRAM clock pins on the register tree ---------------------------

# Each SRAM clock pin gets a buffer of its own, hung on the tree net
# that brings the pin nearest its target, MACRO_CLOCK_EARLY ahead of
# the registers' mean: early enough to ease the SRAM's 50 ps input
# hold, and inside the 100 ps of skew across the hierarchy. It is done
# before the register tree's delay, so that the delay is judged with
# the buffers' load in place: done after it, the load moved the
# registers' mean by 15 ps (layout T6). The buffer stands beside the
# pin, which keeps the pin's slew low, and no net of the tree carries
# the macro's pin: at
# the top, a leaf that carried three banks' pins clocked them about
# 90 ps after the mean and its own registers up to 137 ps after it
# (layout T5). Where the pin still lands early, small clock buffers
# ahead of it add delay.
if {[llength $sram_clocks]} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set register_mean [mean_clock_arrival $::env(CLOCK_PORT) slow]
  set target [expr {$register_mean - $::env(MACRO_CLOCK_EARLY)}]
  set index 0
  foreach {iterm old_net} $sram_clocks {
    set inst [$iterm getInst]
    set leaf [nearest_leaf_net $iterm $root]
    $iterm connect $leaf
    insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) -load_pins [list [$inst getName]/$::env(MACRO_CLOCK_PIN)] \
      -buffer_name sram_clock$index -net_name sram_clock$index
    set buffer [[net_driver [$iterm getNet]] getInst]
    set box [$iterm getBBox]
    lassign [hang_clock_buffer $buffer [nearest_leaf_nets $iterm $root $::env(HANG_LEAVES)] $root [list [iterm_pin $iterm]] $target \
      $::env(MACRO_CLOCK_TOLERANCE) [list [$box xMin] [$box yMin]]] source arrival
    set step 0
    while {$arrival < $target - $::env(MACRO_CLOCK_TOLERANCE) && $step < $::env(MACRO_CLOCK_STEPS)} {
      set first [[net_driver [$iterm getNet]] getInst]
      lassign [add_clock_delay $first sram_clock_delay${index}_$step {pin_arrival [iterm_pin $iterm] slow} $target] added arrival
      if {!$added} {
        break
      }
      incr step
    }
    puts [format "sram clock: %s on %s, pin at %.1f ps for a target of %.1f ps (registers %.1f), %d delay buffers" \
      [$inst getName] [$source getName] $arrival $target $register_mean $step]
    incr index
  }
}

# ---- register tree against the blocks -----------------------------

if {[llength $block_clocks]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  # Where even the root is too late for a block, the register tree is
  # delayed instead, one buffer at a time ahead of its first level,
  # until its registers meet the blocks' mean within
  # TREE_DELAY_TOLERANCE, about half a buffer's delay.
  set block_mean [expr {[tcl::mathop::+ {*}$block_arrivals] / [llength $block_arrivals]}]
  set block_buffers [lmap {iterm old_net} $block_clocks {string cat [[$iterm getInst] getName] _clock}]
  for {set step 0} {$step < $::env(TREE_DELAY_STEPS)} {incr step} {
    set register_mean [mean_clock_arrival $::env(CLOCK_PORT) slow]
    if {$register_mean >= $block_mean - $::env(TREE_DELAY_TOLERANCE)} {
      break
    }
    set tree_pins {}
    foreach load [$root getITerms] {
      set name [[$load getInst] getName]
      set feeds_block 0
      foreach prefix $block_buffers {
        if {[string match ${prefix}* $name]} {
          set feeds_block 1
        }
      }
      if {[$load isInputSignal] && !$feeds_block} {
        lappend tree_pins $name/[[$load getMTerm] getName]
      }
    }
    insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -load_pins $tree_pins \
      -buffer_name tree_delay -net_name tree_delay
    estimate_parasitics -placement
  }
  puts [format "register tree: mean %.1f ps against the blocks' %.1f ps after %d delay buffers" \
    [mean_clock_arrival $::env(CLOCK_PORT) slow] $block_mean $step]
}

# ---- blocks against the register tree --------------------------------

# The register tree's delay comes in steps of half a buffer, and the
# SRAM buffers load the nets that feed the blocks. The buffer that
# drives each block's pin is then sized to bring the block nearest the
# later of the registers' mean and the latest block. A delay buffer
# here moved a lane by 15 ps, three times the tolerance, and left
# one lane 12 ps early (layout tries on the new netlist).
if {[llength $block_clocks]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set register_mean [mean_clock_arrival $::env(CLOCK_PORT) slow]
  set arrivals {}
  foreach {iterm old_net} $block_clocks {
    set pin [iterm_pin $iterm]
    lappend arrivals [expr {[pin_arrival $pin slow] + [block_clock_latency $::env(BLOCK_SLOW_LIB) [get_property $pin slew_max]]}]
  }
  set target [tcl::mathfunc::max $register_mean {*}$arrivals]
  foreach {iterm old_net} $block_clocks {
    set pin    [iterm_pin $iterm]
    set driver [[net_driver [$iterm getNet]] getInst]
    set best   ""
    foreach cell $::env(BLOCK_DRIVER_CELLS) {
      $driver swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set arrival [expr {[pin_arrival $pin slow] + [block_clock_latency $::env(BLOCK_SLOW_LIB) [get_property $pin slew_max]]}]
      if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
        set best [list $cell $arrival]
      }
    }
    $driver swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    estimate_parasitics -placement
    puts [format "block trim: %s registers at %.1f ps against %.1f ps, driver %s" \
      [[$iterm getInst] getName] [lindex $best 1] $target [lindex $best 0]]
  }
}

# ---- SRAM clock pins again --------------------------------------------

# The blocks and the register tree's delay came after the SRAM pins were
# hung, and loaded the nets above them. A pin that now lands later than
# its target by more than the tolerance is hung again, unless delay
# buffers already stand ahead of it.
if {[llength $sram_clocks]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set register_mean [mean_clock_arrival $::env(CLOCK_PORT) slow]
  set target [expr {$register_mean - $::env(MACRO_CLOCK_EARLY)}]
  set index 0
  foreach {iterm old_net} $sram_clocks {
    set pin     [iterm_pin $iterm]
    set arrival [pin_arrival $pin slow]
    set buffer  [[net_driver [$iterm getNet]] getInst]
    set feed    [net_driver [[$buffer findITerm A] getNet]]
    incr index
    if {$arrival <= $target + $::env(MACRO_CLOCK_TOLERANCE) ||
        ($feed ne "NULL" && [string match sram_clock_delay* [[$feed getInst] getName]])} {
      continue
    }
    set box [$iterm getBBox]
    lassign [hang_clock_buffer $buffer [nearest_leaf_nets $iterm $root $::env(HANG_LEAVES)] $root [list $pin] $target \
      $::env(MACRO_CLOCK_TOLERANCE) [list [$box xMin] [$box yMin]]] source now
    set step 0
    while {$now < $target - $::env(MACRO_CLOCK_TOLERANCE) && $step < $::env(MACRO_CLOCK_STEPS)} {
      lassign [add_clock_delay [[net_driver [$iterm getNet]] getInst] sram_clock_again${index}_$step \
        {pin_arrival $pin slow} $target] added now
      if {!$added} {
        break
      }
      incr step
    }
    puts [format "sram clock again: %s on %s, pin at %.1f ps, was %.1f ps, for a target of %.1f ps, %d delay buffers" \
      [[$iterm getInst] getName] [$source getName] $now $arrival $target $step]
  }
}

# ---- lockup latch gates ------------------------------------------------

# A lockup latch's gate copy stands beside the latch, and hangs on the
# net of the tree near it that brings the latch nearest the registers'
# mean arrival. On its nearest leaf the gate's own delay put the top's
# segment-end latches up to 45 ps after the latest register (layout T6).
# It comes after the register tree's delay and the other loads, which
# moved latches hung before them by up to 26 ps.
if {[llength $latch_gates]} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set register_mean [mean_clock_arrival $::env(CLOCK_PORT) slow]
}
# Hangs a lockup latch's gate copy on the net, from its nearest leaf up
# to LATCH_GATE_LEVELS levels, that brings its latch nearest the mean.
# Where the latch stays further from the mean than LATCH_GATE_TOLERANCE,
# the nets above the HANG_LEAVES nearest leaves are tried as well: with
# the nearest leaf's nets full, three gate copies of the top hung on
# that leaf and put their latches 49 to 77 ps after the mean (layout
# tries on the top's netlist of eight synthesis builds).
proc hang_latch_gate {gate root register_mean} {
  set clock_pin [$gate findITerm $::env(GATE_CLOCK_PIN)]
  set probe [gate_probe $gate]
  set best ""
  set best_error 0
  set tried {}
  set leaves [list [nearest_leaf_net $clock_pin $root]]
  set wide [expr {[info exists ::env(LATCH_GATE_TOLERANCE)] && $::env(LATCH_GATE_TOLERANCE) ne ""}]
  for {set pass 0} {$pass < 2} {incr pass} {
    if {$pass == 1} {
      if {!$wide || $best_error <= $::env(LATCH_GATE_TOLERANCE)} {
        break
      }
      set leaves [nearest_leaf_nets $clock_pin $root $::env(HANG_LEAVES)]
    }
    foreach leaf $leaves {
      set net $leaf
      for {set level 0} {$level < $::env(LATCH_GATE_LEVELS) && $net ne $root} {incr level} {
        if {(![hang_room $net] && $net ne $leaf) || $net in $tried} {
          set above [tree_net_above $net $root 1]
          if {$above eq $net} {
            break
          }
          set net $above
          continue
        }
        lappend tried $net
        $clock_pin disconnect
        $clock_pin connect $net
        estimate_parasitics -placement
        set error [expr {abs([pin_arrival $probe slow] - $register_mean)}]
        if {$best eq "" || $error < $best_error} {
          set best $net
          set best_error $error
        }
        set above [tree_net_above $net $root 1]
        if {$above eq $net} {
          break
        }
        set net $above
      }
    }
  }
  $clock_pin disconnect
  $clock_pin connect $best
  hang_count $best
  estimate_parasitics -placement
  puts [format "latch gate: %s on %s, latch at %.1f ps against the mean %.1f ps" \
    [$gate getName] [$best getName] [pin_arrival $probe slow] $register_mean]
}

foreach gate $latch_gates {
  hang_latch_gate $gate $root $register_mean
}

# ---- late leaves ----------------------------------------------------

# A leaf can hang below a buffer that also drives SRAM clock pins far
# away, and its registers then come up to 70 ps after the mean, past the
# port skew that sign-off allows. Such a leaf's buffer is fed again
# from the net on its own path whose arrival brings it nearest the mean.
# Feeding a leaf from higher up loads the net above it, and the leaves
# still below that net come later, so the search repeats, up to
# LATE_LEAF_PASSES times, until no leaf moves.
if {$::env(LATE_LEAF_LIMIT) ne ""} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  for {set pass 0} {$pass < $::env(LATE_LEAF_PASSES)} {incr pass} {
    set register_mean [mean_clock_arrival $::env(CLOCK_PORT) slow]
    set leaves [dict create]
    # Lockup latches count too: a leaf of its own below another leaf put
    # the top's segment-end latches 40 ps after the latest register.
    set leaf_pins [concat [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks $::env(CLOCK_PORT)]] \
      [all_registers -clock_pins -level_sensitive]]
    foreach pin $leaf_pins {
      set sink [sta::sta_to_db_pin $pin]
      set net [$sink getNet]
      if {[[[$sink getInst] getMaster] isBlock] || $net eq "NULL"} {
        continue
      }
      set arrival [pin_arrival $pin slow]
      if {![dict exists $leaves [$net getName]] || $arrival > [lindex [dict get $leaves [$net getName]] 1]} {
        dict set leaves [$net getName] [list $net $arrival $pin]
      }
    }
    set moved 0
    dict for {name entry} $leaves {
      lassign $entry net arrival pin
      set late [expr {$arrival - $register_mean}]
      if {$late <= $::env(LATE_LEAF_LIMIT) || $net eq $root || ![ungated_leaf $net $root]} {
        continue
      }
      set parent [tree_net_above $net $root 1]
      if {$parent eq $net} {
        continue
      }
      set source [tree_net_at $parent $root [expr {[net_arrival $parent slow] - $late}] slow]
      if {$source eq $parent} {
        continue
      }
      set input {}
      foreach iterm [[[net_driver $net] getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $parent} {
          set input $iterm
        }
      }
      $input disconnect
      $input connect $source
      hang_count $source
      estimate_parasitics -placement
      puts [format "late leaf: %s from %s to %s, registers %.1f ps after the mean, now %.1f ps" \
        $name [$parent getName] [$source getName] $late [expr {[pin_arrival $pin slow] - $register_mean}]]
      incr moved
    }
    puts "late leaves: $moved fed from higher up"
    if {$moved == 0} {
      break
    }
  }
}

# ---- early leaves --------------------------------------------------------

# A leaf whose earliest register comes more than EARLY_LEAF_LIMIT before
# the mean takes delay buffers ahead of its driver, up to
# EARLY_LEAF_STEPS, aimed at the mean less half the limit. Registers on
# port paths must stay within the port skew, and a leaf beside the root
# can come 40 ps early once the register tree's delay stands ahead of
# the others.
if {[info exists ::env(EARLY_LEAF_LIMIT)] && $::env(EARLY_LEAF_LIMIT) ne ""} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set register_mean [mean_clock_arrival $::env(CLOCK_PORT) slow]
  set target [expr {$register_mean - $::env(EARLY_LEAF_LIMIT) / 2.0}]
  set leaves [dict create]
  # With EARLY_LEAF_LATCHES, lockup latches count too: a leaf of
  # segment-end latches alone came 21 ps before the mean, and the half
  # cycle into one of them lost as much (layout tries on the top's
  # netlist of eight synthesis builds).
  set latches [expr {[info exists ::env(EARLY_LEAF_LATCHES)] && $::env(EARLY_LEAF_LATCHES) eq "1"}]
  set leaf_pins [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks $::env(CLOCK_PORT)]]
  if {$latches} {
    set leaf_pins [concat $leaf_pins [all_registers -clock_pins -level_sensitive]]
  }
  foreach pin $leaf_pins {
    set sink [sta::sta_to_db_pin $pin]
    set net [$sink getNet]
    if {[[[$sink getInst] getMaster] isBlock] || $net eq "NULL"} {
      continue
    }
    set arrival [pin_arrival $pin slow]
    if {![dict exists $leaves [$net getName]] || $arrival < [lindex [dict get $leaves [$net getName]] 1]} {
      dict set leaves [$net getName] [list $net $arrival $pin]
    }
  }
  set delayed 0
  set delayed_leaves {}
  dict for {name entry} $leaves {
    lassign $entry net arrival pin
    if {$register_mean - $arrival <= $::env(EARLY_LEAF_LIMIT) || $net eq $root || ![ungated_leaf $net $root]} {
      continue
    }
    set driver [[net_driver $net] getInst]
    set now $arrival
    set step 0
    while {$now < $target && $step < $::env(EARLY_LEAF_STEPS)} {
      lassign [add_clock_delay $driver early_leaf${delayed}_$step {pin_arrival $pin slow} $target] added now
      if {!$added} {
        break
      }
      set driver [[net_driver [[$driver findITerm A] getNet]] getInst]
      incr step
    }
    puts [format "early leaf: %s, registers %.1f ps before the mean, now %.1f ps, %d delay buffers" \
      $name [expr {$register_mean - $arrival}] [expr {$register_mean - $now}] $step]
    if {$step > 0} {
      lappend delayed_leaves $net
    }
    incr delayed
  }
  puts "early leaves: $delayed delayed"

  # With EARLY_LEAF_LATCHES, a lockup latch's gate copy that hangs on a
  # delayed leaf is hung again: the delay put two segment-end latches of
  # the top 13 ps after its latest register, and they set the skew
  # across the hierarchy (layout T39).
  foreach gate [expr {$latches ? $latch_gates : {}}] {
    set net [[$gate findITerm $::env(GATE_CLOCK_PIN)] getNet]
    if {[lsearch -exact $delayed_leaves $net] >= 0} {
      hang_latch_gate $gate $root $register_mean
    }
  }
}

# ---- arrivals on the built tree -----------------------------------------

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "clock arrivals: registers %.1f ps" [mean_clock_arrival $::env(CLOCK_PORT) slow]]
foreach {iterm old_net} $sram_clocks {
  puts [format "clock arrivals: %s %.1f ps" [[$iterm getInst] getName] [pin_arrival [iterm_pin $iterm] slow]]
}
foreach {iterm old_net} $block_clocks {
  set pin [iterm_pin $iterm]
  puts [format "clock arrivals: %s registers %.1f ps" [[$iterm getInst] getName] \
    [expr {[pin_arrival $pin slow] + [block_clock_latency $::env(BLOCK_SLOW_LIB) [get_property $pin slew_max]]}]]
}

# ---- constraints on the built tree ------------------------------------

# Port budgets count from the mean arrival at the registers, which
# exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree cts.tree

# ---- repair -----------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)
detailed_placement
check_placement

check_endpoints
check_supplies
check_macros
check_placed
report_stage cts
report_clock_tree cts
save_stage cts
