# ------------------------------------------------------------------
# macros.tcl   RID context SRAM of the lane
# ------------------------------------------------------------------

# The SRAM stands upright with its pins to the west, where the RID
# address register sits, and spans the core from south to north.
foreach inst [macro_instances $::env(MACRO_NAME)] {
  place_macro -macro_name [$inst getName] -location [list $macro_x $macro_y] \
    -orientation R0 -exact
  $inst setPlacementStatus FIRM
  keepout $inst $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y)
}
