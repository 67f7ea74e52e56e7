# ------------------------------------------------------------------
# fix.tcl   Top change of release 1.2 on spare cells
# ------------------------------------------------------------------

# IDCODE version 1: bit 28 of the TAP's data register takes 1 in
# Capture-DR with IDCODE selected, where it took 0.

set data28 [pin_net {u_tap_ctrl.dr_shift\[28\]*} D]

fix_gate data28_n  inv   [list $data28]
fix_gate data28    nand2 [list [gate data28_n] [term capture_idcode inverted]] [loads $data28]
