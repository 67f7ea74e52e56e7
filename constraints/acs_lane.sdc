# ------------------------------------------------------------------
# acs_lane.sdc   Lane partition constraints for every mode
# ------------------------------------------------------------------

# Times in ps, loads in fF. A grade and a mode file may set these
# first. Without them the flow closes the 1.25 GHz grade with both
# test inputs free.
if {![info exists ::core_period]}    { set ::core_period    800.0 }
if {![info exists ::clk_period]}     { set ::clk_period     $::core_period }
if {![info exists ::scan_in_delay]}  { set ::scan_in_delay  200 }
if {![info exists ::scan_out_delay]} { set ::scan_out_delay 200 }
if {![info exists ::port_drivers]}   { set ::port_drivers   1 }

# ---- clock --------------------------------------------------------

create_clock -name clk -period $::clk_period [get_ports clk]

set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---- on-chip variation --------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The kit gives fakeram_256x64 a typical view only, which every
# corner uses, so its cells carry a 10% derate each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]

# ---- drivers and loads --------------------------------------------

# Abstract views are written with port_drivers at 0, because the
# view writer would add the driver to every arc.
if {$::port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ---- port budgets -------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Budgets in ps by part, derived from the top's measured shares
# (specification, section 12.1). The build names the twelve-bank part
# by ACS_NUM_BANKS, as it does for the RTL.
set banks [expr {[info exists ::env(ACS_NUM_BANKS)] ? $::env(ACS_NUM_BANKS) : 8}]
set budget [dict get {
    8 {
        hdr_in_valid   545
        hdr_in_slot    505
        hdr_out        515
        hdr_out_valid  545
        hdr_out_ready  530
        bank_req       590
        bank_rsp       580
        holds          405
        maint_in       520
        maint_out      560
        config         500
        bist_in        500
        bist_fail      545
        scan_in        545
    }
    12 {
        hdr_in_valid   545
        hdr_in_slot    505
        hdr_out        535
        hdr_out_valid  580
        hdr_out_ready  530
        bank_req       595
        bank_rsp       580
        holds          405
        maint_in       520
        maint_out      560
        config         500
        bist_in        500
        bist_fail      570
        scan_in        545
    }
} $banks]

# Header in, from the west pins through a top port buffer. The valid
# bits pass the top's port enable as well.
set_input_delay  {*}$core_clock -max [dict get $budget hdr_in_valid] [get_ports hdr_in_valid]
set_input_delay  {*}$core_clock -min 0   [get_ports hdr_in_valid]
set_input_delay  {*}$core_clock -max [dict get $budget hdr_in_slot] [get_ports {hdr_in_slot[*]}]
set_input_delay  {*}$core_clock -min 0   [get_ports {hdr_in_slot[*]}]

# Header out, to the east pins through a top port buffer. The valid
# bits also return through the top's empty-port term to every lane's
# egress enable, so they leave earlier.
set header_outputs [get_ports {hdr_out_slot[*] hdr_out_action[*] hdr_out_egress[*] hdr_out_reason[*]}]
set_output_delay {*}$core_clock -max [dict get $budget hdr_out] $header_outputs
set_output_delay {*}$core_clock -min 0   $header_outputs
set_output_delay {*}$core_clock -max [dict get $budget hdr_out_valid] [get_ports hdr_out_valid]
set_output_delay {*}$core_clock -min 0   [get_ports hdr_out_valid]

# Egress enable, from the out_ready pin along the east edge
set_input_delay  {*}$core_clock -max [dict get $budget hdr_out_ready] [get_ports hdr_out_ready]
set_input_delay  {*}$core_clock -min 0   [get_ports hdr_out_ready]

# Bank request and return, across the bank strip
set request_outputs [get_ports {bank_req_valid bank_req_read bank_req_addr[*] bank_req_maint}]
set return_inputs   [get_ports {bank_rsp_valid bank_rsp_data[*]}]
set_output_delay {*}$core_clock -max [dict get $budget bank_req] $request_outputs
set_output_delay {*}$core_clock -min 0   $request_outputs
set_input_delay  {*}$core_clock -max [dict get $budget bank_rsp] $return_inputs
set_input_delay  {*}$core_clock -min 0   $return_inputs

# Front and back holds
set_input_delay  {*}$core_clock -max [dict get $budget holds] [get_ports {front_hold back_hold}]
set_input_delay  {*}$core_clock -min 0   [get_ports {front_hold back_hold}]

# Reset, port registers, maintenance and BIST, registered at both ends.
# The maintenance port crosses the top from the configuration decoder.
set maint_inputs    [get_ports {maint_valid maint_op[*] maint_target[*] maint_index[*] maint_data[*]}]
set maint_outputs   [get_ports {maint_rsp_valid maint_rsp_data[*] maint_rsp_status[*]}]
set config_inputs   [get_ports {rst_n cfg_rid_base[*] cfg_secondary_bus[*] cfg_subordinate_bus[*] cfg_own_port[*] cfg_upstream_port[*]}]
set bist_inputs     [get_ports {bist_en bist_we bist_addr[*] bist_data}]
set_input_delay  {*}$core_clock -max [dict get $budget maint_in] $maint_inputs
set_input_delay  {*}$core_clock -min 0   $maint_inputs
set_output_delay {*}$core_clock -max [dict get $budget maint_out] $maint_outputs
set_output_delay {*}$core_clock -min 0   $maint_outputs
set_input_delay  {*}$core_clock -max [dict get $budget config] $config_inputs
set_input_delay  {*}$core_clock -min 0   $config_inputs
set_input_delay  {*}$core_clock -max [dict get $budget bist_in] $bist_inputs
set_input_delay  {*}$core_clock -min 0   $bist_inputs
# bist_fail takes the top's measured share (539.6 ps in release 2.0)
set_output_delay {*}$core_clock -max [dict get $budget bist_fail] [get_ports bist_fail]
set_output_delay {*}$core_clock -min 0   [get_ports bist_fail]

# Scan
set scan_inputs  [get_ports {scan_en scan_mode}]
set scan_data    [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_clock -max $::scan_in_delay  $scan_inputs
set_input_delay  {*}$core_clock -min 0                $scan_inputs

# Each segment comes in from a lockup latch of the top, which opens on
# the falling edge, so scan_in arrives in the second half of the cycle
# in every mode (523 ps after the mean at 800 ps). Taken from 0 ps, its
# hold check padded the path to a late-clocked first flop until the
# top's half cycle no longer held it.
if {$::clk_period == $::core_period} {
  set scan_data_max [dict get $budget scan_in]
} else {
  set scan_data_max $::scan_in_delay
}
set_input_delay  {*}$core_clock -max $scan_data_max $scan_data
set_input_delay  {*}$core_clock -min 300            $scan_data
set_output_delay {*}$core_clock -max $::scan_out_delay $scan_outputs
set_output_delay {*}$core_clock -min 0                $scan_outputs
