# ------------------------------------------------------------------
# synth.tcl   Synthesis of one level at the slow corner
# ------------------------------------------------------------------

set top       $::env(SYNTH_TOP)
set out_dir   $::env(SYNTH_OUT_DIR)

set_thread_count $::env(SYNTH_THREADS)

# ---- libraries --------------------------------------------------------

# The first Liberty file sets the time unit, so the macro's (in ns)
# is read last.
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(MACRO_LIB)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] {
  read_lef $lef
}
set_dont_use $::env(DONT_USE)

# ---- design rules -----------------------------------------------------

# Registers keep their names and polarity so that equivalence and the
# sign-off RTL check can pair them with the source.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# ---- sources ------------------------------------------------------------

set rtl_args [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_args -blackbox $box
}
foreach define [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : ""}] {
  lappend rtl_args -define $define
}
read_rtl {*}$rtl_args {*}$::env(SYNTH_SOURCES)

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# Instantiated clock gates stay, also those held open.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# The reset bypass cells stay as instantiated, so the raw reset has no
# path into the functional reset tree with scan_mode at 0.
set reset_muxes [get_cells -hierarchical -filter "ref_name =~ AO22x1_ASAP7_75t_R || ref_name =~ INVx1_ASAP7_75t_R"]
if {[llength $reset_muxes] > 0} {
  set_dont_touch $reset_muxes
}

# ---- build ------------------------------------------------------------

set_layout_estimate -figures {derate 0.05}
# With SYNTH_TRIES above 1, so many builds are made from other seeds
# and the best by the estimate stands (FLOW-047).
set synth_args [list -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages]
if {[info exists ::env(SYNTH_TRIES)] && $::env(SYNTH_TRIES) ne "" && $::env(SYNTH_TRIES) > 1} {
  lappend synth_args -tries $::env(SYNTH_TRIES)
}
synthesize {*}$synth_args

# ---- results ------------------------------------------------------------

report_results                > $out_dir/synth_results.txt
report_cell_usage -flat       > $out_dir/synth_cells.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20  > $out_dir/synth_paths.txt
write_netlist $out_dir/$top.v

# ---- cell counts ------------------------------------------------------

set counts [dict create total 0 flops 0 latches 0 clock_gates 0 macros 0 LVT 0 RVT 0 SLVT 0]
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  dict incr counts total
  switch -glob -- $ref {
    DFF*    { dict incr counts flops }
    SDF*    { dict incr counts flops }
    DLL*    { dict incr counts latches }
    DHL*    { dict incr counts latches }
    ICG*    { dict incr counts clock_gates }
  }
  switch -glob -- $ref {
    *_ASAP7_75t_L  { dict incr counts LVT }
    *_ASAP7_75t_R  { dict incr counts RVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
    default        { dict incr counts macros }
  }
}
set file [open $out_dir/synth_counts.txt w]
puts $file [format "%-12s %8s %7s" kind cells share]
dict for {name count} $counts {
  set share [expr {100.0 * $count / max(1, [dict get $counts total])}]
  puts $file [format "%-12s %8d %6.1f%%" $name $count $share]
}
close $file
