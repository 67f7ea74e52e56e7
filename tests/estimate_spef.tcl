# ------------------------------------------------------------------
# estimate_spef.tcl   Placement wire estimate of one level as SPEF
# ------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF) $::env(EXTRA_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIB) $::env(EXTRA_LIBS)] {
  read_liberty $lib
}
read_def $::env(ESTIMATE_DEF)

source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(EXTRA_RC_TCL) ne ""} {
  source $::env(EXTRA_RC_TCL)
}

estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
puts "estimate_spef: $::env(ESTIMATE_DEF) to $::env(ESTIMATE_SPEF)"
