# ------------------------------------------------------------------
# metal_fix.tcl   Functional change in metal on spare cells
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common/util.tcl
source $::env(ECO_COMMANDS)

read_libraries slow
read_db $::env(FIX_START)

set block [ord::get_db_block]
set db    [ord::get_db]
set tech  [ord::get_db_tech]
set name  $::env(DESIGN_NAME)
set report_dir $::env(REPORTS_DIR)
set prefix $::env(FIX_NET_PREFIX)
file mkdir $report_dir

# ---- nets by function ---------------------------------------------------

# The function search lists, for each term of the change, the nets
# that carry it, proved over every value of the registers they depend
# on, with their polarity.
array set term_nets {}
set file [open $::env(FIX_NETS)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] term net polarity
  lappend term_nets($term,$polarity) $net
}
close $file

proc term {name polarity} {
  if {![info exists ::term_nets($name,$polarity)]} {
    fail "no net carries $name with $polarity polarity"
  }
  set nets $::term_nets($name,$polarity)
  if {[llength $nets] > 1} {
    fail "[llength $nets] nets carry $name with $polarity polarity: $nets"
  }
  set net [$::block findNet [lindex $nets 0]]
  if {$net eq "NULL"} {
    fail "net [lindex $nets 0] of $name is not in the layout"
  }
  return [list net [$net getName]]
}

proc gate {name} {
  return [list gate $name]
}

# The net on one pin of the one instance that a pattern names.
# Names are matched without the escapes that the database keeps.
proc pin_net {pattern pin} {
  set insts {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend insts [$inst getName]
    }
  }
  if {[llength $insts] != 1} {
    fail "[llength $insts] instances match $pattern"
  }
  set net [[[$::block findInst [lindex $insts 0]] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "pin $pin of [lindex $insts 0] is open"
  }
  return [list net [$net getName]]
}

# Input pins that a net drives, less scan inputs, so that the chains
# keep their order.
proc loads {source} {
  lassign $source kind net_name
  set net [$::block findNet $net_name]
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend result [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  if {$result eq ""} {
    fail "net $net_name drives no input"
  }
  return $result
}

# ---- the change --------------------------------------------------------------

# Each gate of the change has a function, its inputs (nets or other
# gates) and the pins that its output takes over.
set gates {}
proc fix_gate {name function inputs {moved {}}} {
  set arity [dict get {inv 1 buf 1 nand2 2 nor2 2 oai21 3} $function]
  if {[llength $inputs] != $arity} {
    fail "gate $name: $function takes $arity inputs"
  }
  lappend ::gates [dict create name $name function $function inputs $inputs moved $moved]
}

source $::env(FLOW_DIR)/$::env(LEVEL)/fix.tcl

# ---- spares and their uses --------------------------------------------------

# Pin values of each spare kind for each function. An unused input is
# held at its non-controlling value (0 or 1), and a..c are the gate's
# inputs in order.
set uses {
  INV   {inv {A a}}
  BUF   {buf {A a}}
  NAND2 {nand2 {A a B b} inv {A a B 1}}
  NOR2  {nor2 {A a B b} inv {A a B 0}}
  AOI22 {nand2 {A1 a A2 b B1 0 B2 0} nor2 {A1 a A2 1 B1 b B2 1} inv {A1 a A2 1 B1 0 B2 0}}
  OAI22 {oai21 {A1 a A2 b B1 c B2 0} nand2 {A1 a A2 0 B1 b B2 0} nor2 {A1 a A2 b B1 1 B2 1} inv {A1 a A2 0 B1 1 B2 1}}
  XOR2  {inv {A a B 1} buf {A a B 0}}
}

# Kinds in order of preference for a function. A later kind costs
# FIX_KIND_COST um more, so that the plain gates go first.
set preferences {
  inv   {INV NAND2 NOR2 XOR2 AOI22 OAI22}
  buf   {BUF XOR2}
  nand2 {NAND2 AOI22 OAI22}
  nor2  {NOR2 AOI22 OAI22}
  oai21 {OAI22}
}

proc spare_kind {inst} {
  return [lindex [split [[$inst getMaster] getName] x] 0]
}

set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_[0-9]+_[a-z0-9]+$} [$inst getName] -> cluster]
      && [dict exists $uses [spare_kind $inst]]} {
    lappend spares [list $inst $cluster]
  }
}

# ---- pin access of the spares ---------------------------------------------

# The router finds access points only for connected pins, so each open
# output gets a net of its own while the points are found. The spares
# are dont_touch, which is lifted while their pins change and set
# again at the end.
set probes {}
foreach entry $spares {
  set inst [lindex $entry 0]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [$iterm isOutputSignal]} {
      set probe [odb::dbNet_create $block ${prefix}probe_[llength $probes]]
      $iterm connect $probe
      lappend probes $probe
    }
  }
}
find_pin_access

# An access point counts only where the via above it lands clear of
# every wire of another net on the next layer.
set bin_size [dbu 1.0]
set landing  [dbu $::env(FIX_LANDING)]
array set bins {}

proc bin_shape {key x0 y0 x1 y1 owner} {
  for {set bx [expr {$x0 / $::bin_size}]} {$bx <= $x1 / $::bin_size} {incr bx} {
    for {set by [expr {$y0 / $::bin_size}]} {$by <= $y1 / $::bin_size} {incr by} {
      lappend ::bins($key,$bx,$by) [list $x0 $y0 $x1 $y1 $owner]
    }
  }
}

proc shapes_near {key x0 y0 x1 y1} {
  set result {}
  for {set bx [expr {$x0 / $::bin_size}]} {$bx <= $x1 / $::bin_size} {incr bx} {
    for {set by [expr {$y0 / $::bin_size}]} {$by <= $y1 / $::bin_size} {incr by} {
      if {![info exists ::bins($key,$bx,$by)]} {
        continue
      }
      foreach shape $::bins($key,$bx,$by) {
        lassign $shape sx0 sy0 sx1 sy1
        if {$x0 < $sx1 && $sx0 < $x1 && $y0 < $sy1 && $sy0 < $y1} {
          lappend result $shape
        }
      }
    }
  }
  return $result
}

set shape  [odb::dbShape]
set walker [odb::dbWireShapeItr]
proc wire_shapes {net} {
  set result {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $result
  }
  $::walker begin $wire
  while {[$::walker next $::shape]} {
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      if {$via eq "NULL"} {
        set via [$::shape getVia]
      }
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        lappend result [list [$layer getName] [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax] 1]
      }
    } else {
      lappend result [list [[$::shape getTechLayer] getName] [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax] 0]
    }
  }
  return $result
}

# Landing layers are those above the pins, M2 and M3. Clock shapes are
# kept on every layer for the clearance report.
set landing_layers {M2 M3}
set clock_nets {}
foreach net [$block getNets] {
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  if {$clock} {
    lappend clock_nets $net
  }
  foreach item [wire_shapes $net] {
    lassign $item layer x0 y0 x1 y1
    if {$layer in $landing_layers} {
      bin_shape $layer $x0 $y0 $x1 $y1 [$net getName]
    }
    if {$clock} {
      bin_shape clock,$layer $x0 $y0 $x1 $y1 [$net getName]
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in $landing_layers} {
        bin_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]
      }
    }
  }
}

proc layer_above {layer_name} {
  set layer [$::tech findLayer $layer_name]
  set above [$::tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
  return [$above getName]
}

proc pin_reachable {iterm} {
  set inst [$iterm getInst]
  set own [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
  set box [$inst getBBox]
  # Points count from the placed cell's lower left corner, in its
  # orientation.
  foreach point [$iterm getPrefAccessPoints] {
    if {![$point hasAccess]} {
      continue
    }
    lassign [$point getPoint] px py
    set x [expr {[$box xMin] + $px}]
    set y [expr {[$box yMin] + $py}]
    set clear 1
    foreach item [shapes_near [layer_above [[$point getLayer] getName]] \
                    [expr {$x - $::landing}] [expr {$y - $::landing}] [expr {$x + $::landing}] [expr {$y + $::landing}]] {
      if {[lindex $item 4] ne $own} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return 1
    }
  }
  return 0
}

set access_file [open $report_dir/${name}_fix_access.tsv w]
puts $access_file "instance\tcell\tpins_without_access"
array set reachable {}
set blocked 0
foreach entry $spares {
  set inst [lindex $entry 0]
  set missing {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin [[$iterm getMTerm] getName]
      set reachable([$inst getName],$pin) [pin_reachable $iterm]
      if {!$reachable([$inst getName],$pin)} {
        lappend missing $pin
      }
    }
  }
  if {$missing ne ""} {
    incr blocked
  }
  puts $access_file "[$inst getName]\t[[$inst getMaster] getName]\t[join $missing ,]"
}
close $access_file
foreach probe $probes {
  foreach iterm [$probe getITerms] {
    $iterm disconnect
  }
  odb::dbNet_destroy $probe
}
puts "fix: [llength $spares] spare gates, $blocked with a pin that the router can't reach"

# ---- choice of spares ------------------------------------------------------

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc source_point {source} {
  lassign $source kind value
  if {$kind eq "gate"} {
    if {![info exists ::chosen($value)]} {
      return ""
    }
    return [iterm_point [lindex [[lindex $::chosen($value) 0] getITerms] 0]]
  }
  set driver [net_driver [$::block findNet $value]]
  if {$driver eq "" || $driver eq "NULL"} {
    return ""
  }
  return [iterm_point $driver]
}

# Gates whose function fewer kinds can take are placed first, and
# each takes the nearest free spare whose used pins the router can
# reach, measured from the mean of its inputs' drivers and its loads.
set order {}
foreach gate $gates {
  lappend order [list [llength [dict get $preferences [dict get $gate function]]] [llength $order] $gate]
}
set kind_cost [dbu $::env(FIX_KIND_COST)]
array set used {}
array set chosen {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $order]] {
  set gate [lindex $entry 2]
  set gate_name [dict get $gate name]
  set function [dict get $gate function]
  set points {}
  foreach source [dict get $gate inputs] {
    set point [source_point $source]
    if {$point ne ""} {
      lappend points $point
    }
  }
  foreach load [dict get $gate moved] {
    lassign $load inst_name pin
    lappend points [iterm_point [[$block findInst $inst_name] findITerm $pin]]
  }
  set tx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set ty [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]

  set best ""
  foreach spare $spares {
    lassign $spare inst cluster
    set kind [spare_kind $inst]
    set rank [lsearch -exact [dict get $preferences $function] $kind]
    if {$rank < 0 || [info exists used([$inst getName])]} {
      continue
    }
    set pins [dict get [dict get $uses $kind] $function]
    set open 1
    # A pin held at 0 stays on its tie-low net and needs no new wire.
    foreach {pin value} $pins {
      if {$value ne "0" && !$reachable([$inst getName],$pin)} {
        set open 0
      }
    }
    if {!$open || !$reachable([$inst getName],Y)} {
      continue
    }
    lassign [iterm_point [$inst findITerm Y]] sx sy
    set cost [expr {abs($sx - $tx) + abs($sy - $ty) + $rank * $kind_cost}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $inst $cluster $kind]
    }
  }
  if {$best eq ""} {
    fail "no reachable spare is left for gate $gate_name ($function)"
  }
  lassign $best cost inst cluster kind
  set used([$inst getName]) 1
  set chosen($gate_name) [list $inst $cluster $kind [microns [expr {abs([lindex [iterm_point [$inst findITerm Y]] 0] - $tx) + abs([lindex [iterm_point [$inst findITerm Y]] 1] - $ty)}]]]
}

# ---- connections -----------------------------------------------------------

# A net that only gains pins keeps its wires, and the router adds to
# them. A new net, and one that loses a pin, is routed afresh.
set changed {}
array set cut {}
proc changed_net {net {lost 0}} {
  if {[lsearch -exact $::changed [$net getName]] < 0} {
    lappend ::changed [$net getName]
  }
  if {$lost} {
    set ::cut([$net getName]) 1
  }
}

proc tie_net {cluster value} {
  set net_name spare_${cluster}_tie_[expr {$value ? "high" : "low"}]
  set net [$::block findNet $net_name]
  if {$net ne "NULL"} {
    return $net
  }
  set net [odb::dbNet_create $::block $net_name]
  foreach entry $::spares_all {
    lassign $entry inst inst_cluster
    if {$inst_cluster eq $cluster && [string match $::env(SPARE_TIE_HIGH_CELL) [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 0
      [$inst findITerm $::env(SPARE_TIE_HIGH_PIN)] connect $net
      $inst setDoNotTouch 1
      return $net
    }
  }
  fail "cluster $cluster has no tie-high cell"
}

set spares_all {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_[0-9]+_[a-z0-9]+$} [$inst getName] -> cluster]} {
    lappend spares_all [list $inst $cluster]
  }
}

# New nets first, so that a gate can feed another.
foreach gate $gates {
  set gate_name [dict get $gate name]
  lassign $chosen($gate_name) inst cluster kind
  set output [odb::dbNet_create $block $prefix$gate_name]
  set out_pin [$inst findITerm Y]
  set old [$out_pin getNet]
  if {$old ne "NULL"} {
    fail "spare [$inst getName] already drives [$old getName]"
  }
  $out_pin connect $output
  changed_net $output 1
}

set map [open $report_dir/${name}_fix_gates.tsv w]
puts $map "gate\tfunction\tspare\tcell\tcluster\tdistance_um\tpins\tmoved_loads"
set tie_changes {}
foreach gate $gates {
  set gate_name [dict get $gate name]
  set function [dict get $gate function]
  lassign $chosen($gate_name) inst cluster kind distance
  set inputs [dict get $gate inputs]
  set pins {}
  foreach {pin value} [dict get [dict get $uses $kind] $function] {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$value in {0 1}} {
      set net [tie_net $cluster $value]
    } else {
      lassign [lindex $inputs [lsearch -exact {a b c} $value]] source_kind source
      set net [$block findNet [expr {$source_kind eq "gate" ? "$prefix$source" : $source}]]
    }
    if {$old ne "NULL" && [$old getName] eq [$net getName]} {
      lappend pins "$pin=[$net getName]"
      continue
    }
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      changed_net $old 1
      $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    changed_net $net
    lappend pins "$pin=[$net getName]"
    if {[string match spare_*_tie_* [$net getName]] || ($old ne "NULL" && [string match spare_*_tie_* [$old getName]])} {
      lappend tie_changes [list [$inst getName] $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
    }
  }
  set moved {}
  foreach load [dict get $gate moved] {
    lassign $load inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    changed_net $old 1
    $iterm disconnect
    $iterm connect [$block findNet $prefix$gate_name]
    lappend moved "$inst_name/$pin"
  }
  puts $map [format "%s\t%s\t%s\t%s\t%s\t%.1f\t%s\t%s" $gate_name $function [$inst getName] \
    [[$inst getMaster] getName] $cluster $distance [join $pins " "] [join $moved " "]]
}
close $map

set file [open $report_dir/${name}_fix_ties.tsv w]
puts $file "instance\tpin\tfrom\tto"
foreach entry $tie_changes {
  puts $file [join $entry "\t"]
}
close $file

# ---- routing of the changed nets alone ------------------------------------

# Every other net is held by a copy of its wires as special wires, as
# the spare-cell ECO did. The changed nets are routed on the lowest layers that serve and clear of the clock
# wires by FIX_CLOCK_CLEARANCE on every layer, which blockages over
# the clock shapes keep for the router.
proc hold_nets {} {
  set ::held {}
  set ::copies {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [lsearch -exact $::changed [$net getName]] >= 0} {
      continue
    }
    $net setSpecial
    lappend ::held $net
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set copy [odb::dbSWire_create $net ROUTED]
    lappend ::copies $copy
    $::walker begin $wire
    while {[$::walker next $::shape]} {
      if {[$::shape isVia]} {
        set via [$::shape getTechVia]
        if {$via eq "NULL"} {
          set via [$::shape getVia]
        }
        odb::dbSBox_create $copy $via {*}[$::shape getViaXY] NONE
      } else {
        odb::dbSBox_create $copy [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax] NONE
      }
    }
  }
}

proc release_nets {} {
  foreach copy $::copies {
    odb::dbSWire_destroy $copy
  }
  foreach net $::held {
    $net clearSpecial
  }
}

# A clock shape that stands within the clearance of a changed net's
# own pin can't be kept off, since the pin's access via must land
# there. It gets no blockage and is listed, and the report below
# excludes it.
set clearance [dbu $::env(FIX_CLOCK_CLEARANCE)]
set region ""
set pin_zones {}
foreach net_name $changed {
  foreach iterm [[$block findNet $net_name] getITerms] {
    set box [$iterm getBBox]
    lappend pin_zones [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                            [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}] \
                            [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$region eq ""} {
      set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $region rx0 ry0 rx1 ry1
      set region [list [expr {min($rx0, [$box xMin])}] [expr {min($ry0, [$box yMin])}] \
                       [expr {max($rx1, [$box xMax])}] [expr {max($ry1, [$box yMax])}]]
    }
  }
}
set margin [dbu $::env(FIX_REGION_MARGIN)]
lassign $region rx0 ry0 rx1 ry1
set region [list [expr {$rx0 - $margin}] [expr {$ry0 - $margin}] [expr {$rx1 + $margin}] [expr {$ry1 + $margin}]]

# Distance from a shape to the nearest pin of a changed net, and that
# pin, where it is nearer than the clearance.
proc pin_distance {x0 y0 x1 y1} {
  set nearest ""
  foreach zone $::pin_zones {
    lassign $zone zx0 zy0 zx1 zy1 pin
    if {$x0 < $zx1 && $zx0 < $x1 && $y0 < $zy1 && $zy0 < $y1} {
      set px0 [expr {$zx0 + $::clearance}]
      set py0 [expr {$zy0 + $::clearance}]
      set px1 [expr {$zx1 - $::clearance}]
      set py1 [expr {$zy1 - $::clearance}]
      set distance [expr {hypot(max(0, max($px0 - $x1, $x0 - $px1)), max(0, max($py0 - $y1, $y0 - $py1)))}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $pin]
      }
    }
  }
  return $nearest
}

array set exempt {}
set blocked_shapes {}
set stub_length [dbu $::env(FIX_STUB_LENGTH)]
set stub_clearance [dbu $::env(FIX_STUB_CLEARANCE)]
set pin_room [dbu $::env(FIX_PIN_ROOM)]
set stubs 0
set exempt_file [open $report_dir/${name}_fix_clock_pins.tsv w]
puts $exempt_file "pin\tclock_net\tlayer\tclearance_um"
foreach net $clock_nets {
  foreach item [wire_shapes $net] {
    lassign $item layer x0 y0 x1 y1
    if {[lsearch -exact $::env(FIX_CLOCK_LAYERS) $layer] < 0} {
      continue
    }
    lassign $region rx0 ry0 rx1 ry1
    if {$x1 < $rx0 || $x0 > $rx1 || $y1 < $ry0 || $y0 > $ry1} {
      continue
    }
    # Near a changed net's pin the blockage stops FIX_PIN_ROOM short of
    # the pin, and the clearance there is what is left.
    set near [pin_distance $x0 $y0 $x1 $y1]
    if {$near ne ""} {
      lassign $near distance pin
      set room [expr {int($distance) - $pin_room}]
      set exempt($layer,$x0,$y0,$x1,$y1) [expr {max(0, $room)}]
      puts $exempt_file [format "%s\t%s\t%s\t%.3f" $pin [$net getName] $layer [expr {max(0, $room) / double([dbu 1.0])}]]
      if {$room > 0 && $layer in $::env(FIX_BLOCKAGE_LAYERS)} {
        lappend blocked_shapes [list $layer [expr {$x0 - $room}] [expr {$y0 - $room}] [expr {$x1 + $room}] [expr {$y1 + $room}]]
      }
      continue
    }
    if {$layer in $::env(FIX_STUB_LAYERS) && max($x1 - $x0, $y1 - $y0) < $stub_length} {
      set exempt($layer,$x0,$y0,$x1,$y1) $stub_clearance
      incr stubs
      if {$stub_clearance > 0} {
        lappend blocked_shapes [list $layer [expr {$x0 - $stub_clearance}] [expr {$y0 - $stub_clearance}] \
                                            [expr {$x1 + $stub_clearance}] [expr {$y1 + $stub_clearance}]]
      }
      continue
    }
    if {$layer in $::env(FIX_BLOCKAGE_LAYERS)} {
      lappend blocked_shapes [list $layer [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
                                          [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
    }
  }
}
close $exempt_file
puts "fix: [llength $changed] changed nets, [llength $blocked_shapes] clock blockages, $stubs clock pin stubs"

# The changed nets take the lowest range of layers on which they route
# with no marker and clear of the clock wires. Each wider try starts
# again from no wires.
proc near_clock_nets {} {
  set result {}
  foreach net_name $::changed {
    set net [$::block findNet $net_name]
    foreach item [wire_shapes $net] {
      lassign $item layer x0 y0 x1 y1
      set reach [expr {$::clearance - 1}]
      foreach clock [shapes_near clock,$layer [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]] {
        lassign $clock cx0 cy0 cx1 cy1
        set key $layer,$cx0,$cy0,$cx1,$cy1
        set limit [expr {[info exists ::exempt($key)] ? $::exempt($key) : $::clearance}]
        if {hypot(max(0, max($cx0 - $x1, $x0 - $cx1)), max(0, max($cy0 - $y1, $y0 - $cy1))) < $limit - 1} {
          lappend result $net_name
          break
        }
      }
      if {[lsearch -exact $result $net_name] >= 0} {
        break
      }
    }
  }
  return $result
}

set routed ""
foreach layers $::env(FIX_LAYERS) {
  lassign [split $layers -] bottom top
  foreach net_name $changed {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL" && ([info exists cut($net_name)] || $layers ne [lindex $::env(FIX_LAYERS) 0])} {
      odb::dbWire_destroy $wire
    }
  }
  hold_nets
  set blockages {}
  foreach item $blocked_shapes {
    lassign $item layer x0 y0 x1 y1
    lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
  }
  set_routing_layers -signal $layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
  global_route -end_incremental
  route_added_nets $bottom $top
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  release_nets
  set faults [wiring_faults]
  set markers [routed_markers $report_dir/fix_$layers.drc.rpt]
  set near [near_clock_nets]
  puts "fix: on $layers, wiring faults $faults, router markers $markers, nets near clock wires [llength $near]"
  if {$faults == 0 && $markers == 0 && $near eq ""} {
    set routed $layers
    break
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

foreach net_name $changed {
  if {[string match spare_*_tie_* $net_name]} {
    [$block findNet $net_name] setDoNotTouch 1
  }
}
foreach entry $spares {
  [lindex $entry 0] setDoNotTouch 1
}

# ---- reports ----------------------------------------------------------------

# Each changed net with its layers, length and nearest clock wire on
# the same layer.
set file [open $report_dir/${name}_fix_nets.tsv w]
puts $file "net\tpins\tlayers\tlength_um\tclock_distance_um"
foreach net_name $changed {
  set net [$block findNet $net_name]
  set layers {}
  set length 0
  set nearest ""
  foreach item [wire_shapes $net] {
    lassign $item layer x0 y0 x1 y1 via
    if {!$via && [lsearch -exact $layers $layer] < 0} {
      lappend layers $layer
    }
    if {!$via} {
      set length [expr {$length + max($x1 - $x0, $y1 - $y0)}]
    }
    set reach [expr {$clearance + [dbu 1.0]}]
    foreach clock [shapes_near clock,$layer [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]] {
      lassign $clock cx0 cy0 cx1 cy1
      if {[info exists exempt($layer,$cx0,$cy0,$cx1,$cy1)]} {
        continue
      }
      set dx [expr {max(0, max($cx0 - $x1, $x0 - $cx1))}]
      set dy [expr {max(0, max($cy0 - $y1, $y0 - $cy1))}]
      set distance [expr {hypot($dx, $dy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
  }
  set shown [expr {$nearest eq "" ? "-" : [format %.3f [expr {$nearest / double([dbu 1.0])}]]}]
  puts $file [format "%s\t%d\t%s\t%.2f\t%s" $net_name [llength [$net getITerms]] [join [lsort $layers] ,] [expr {$length / double([dbu 1.0])}] $shown]
}
close $file

puts "fix: [llength $gates] gates on spares, [llength $changed] changed nets, [llength $tie_changes] tie pins changed"
if {$routed eq ""} {
  fail "the changed nets route clean and clear of the clock wires on none of $::env(FIX_LAYERS)"
}
puts "fix: routed on $routed"

# ---- spare map --------------------------------------------------------------

# The spare map of release 1.1 with the use of each spare in this
# change and every tie pin that moved.
array set use {}
foreach gate $gates {
  set gate_name [dict get $gate name]
  lassign $chosen($gate_name) inst
  set use([$inst getName]) "$gate_name ([dict get $gate function])"
}
array set tie_moves {}
foreach entry $tie_changes {
  lassign $entry inst_name pin from to
  lappend tie_moves($inst_name) "$pin:$to"
}
set source [open $::env(FIX_SPARE_MAP)]
set target [open $report_dir/${name}_spare_map.tsv w]
gets $source header
puts $target "$header\tuse\ttie_pins"
while {[gets $source line] >= 0} {
  set inst_name [lindex [split $line \t] 0]
  set used_as [expr {[info exists use($inst_name)] ? $use($inst_name) : "-"}]
  set moved [expr {[info exists tie_moves($inst_name)] ? [join $tie_moves($inst_name) " "] : "-"}]
  puts $target "$line\t$used_as\t$moved"
}
close $source
close $target

write_db [stage_file eco odb]
