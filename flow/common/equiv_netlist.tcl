# ------------------------------------------------------------------
# equiv_netlist.tcl   Netlist of a stage without its scan outputs
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common/util.tcl

read_libraries
read_db $::env(EQUIV_ODB)

# The scan outputs are compared by the shift simulation, not here.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
# Scan inputs of hardened blocks are tied low in the RTL, as they are
# here, so the chains that feed them in the layout are cut off again.
set tie_master [[ord::get_db] findMaster $::env(TIE_LOW_CELL)]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match scan_in* [[$iterm getMTerm] getName]]} {
      continue
    }
    set name "[$inst getName]_[[$iterm getMTerm] getName]_tie"
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set tie [odb::dbInst_create $block $tie_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm $::env(TIE_LOW_PIN)] connect $net
    $iterm disconnect
    $iterm connect $net
  }
}

# Lockup latches feed only SI pins, which scan_en at 0 shuts out, so the
# copy bridges them. They are covered by the shift simulation.
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} {
    continue
  }
  set source_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm Q] getNet]
  odb::dbInst_destroy $inst
  if {$output_net ne "NULL"} {
    foreach iterm [$output_net getITerms] {
      $iterm disconnect
      $iterm connect $source_net
    }
    odb::dbNet_destroy $output_net
  }
}

write_verilog -remove_cells [list $::env(TAP_CELL)] $::env(EQUIV_NETLIST)
