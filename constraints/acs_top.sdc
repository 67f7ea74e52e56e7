# ------------------------------------------------------------------
# acs_top.sdc   Top level constraints for every mode
# ------------------------------------------------------------------

# Times in ps, loads in fF. A grade and a mode file may set these
# first. Without them the flow closes the 1.25 GHz grade with both
# test inputs free.
if {![info exists ::core_period]}    { set ::core_period    800.0 }
if {![info exists ::clk_period]}     { set ::clk_period     $::core_period }
if {![info exists ::scan_in_delay]}  { set ::scan_in_delay  200 }
if {![info exists ::scan_out_delay]} { set ::scan_out_delay 200 }
if {![info exists ::port_drivers]}   { set ::port_drivers   1 }

# ---- clocks -------------------------------------------------------

create_clock -name clk -period $::clk_period [get_ports clk]
create_clock -name tck -period 20000         [get_ports tck]

set_clock_uncertainty -setup 25 [get_clocks {clk tck}]
set_clock_uncertainty -hold  8  [get_clocks {clk tck}]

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

# ---- port budgets, core clock -------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Header link, west in and east out
set link_inputs  [get_ports {in_valid[*] in_slot[*] out_ready}]
set link_outputs [get_ports {in_ready out_valid[*] out_slot[*] out_action[*] out_egress[*] out_reason[*]}]
set_input_delay  {*}$core_clock -max 400 $link_inputs
set_input_delay  {*}$core_clock -min 0   $link_inputs
set_output_delay {*}$core_clock -max 355 $link_outputs
set_output_delay {*}$core_clock -min 0   $link_outputs

# Configuration link, south
set config_inputs  [get_ports {cfg_req_valid cfg_req_data[*] cfg_rsp_ready}]
set config_outputs [get_ports {cfg_req_ready cfg_rsp_valid cfg_rsp_data[*]}]
set_input_delay  {*}$core_clock -max 480 $config_inputs
set_input_delay  {*}$core_clock -min 0   $config_inputs
set_output_delay {*}$core_clock -max 480 $config_outputs
set_output_delay {*}$core_clock -min 0   $config_outputs

# Scan, south
set scan_inputs  [get_ports {scan_in[*] scan_en}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_clock -max $::scan_in_delay  $scan_inputs
set_input_delay  {*}$core_clock -min 0                $scan_inputs
set_output_delay {*}$core_clock -max $::scan_out_delay $scan_outputs
set_output_delay {*}$core_clock -min 0                $scan_outputs

# scan_mode is a strap that every sign-off mode holds constant. Where it
# is left free, as in the flow, it counts from the clock edge, so that
# the reset bypass behind it does not pose as a path at speed.
set_input_delay  {*}$core_clock -max 0 [get_ports scan_mode]
set_input_delay  {*}$core_clock -min 0 [get_ports scan_mode]

# ---- port budgets, test clock -------------------------------------

set test_clock [at_mean_arrival tck]

set_input_delay  {*}$test_clock -max 8000 [get_ports {tap_tms tap_tdi}]
set_input_delay  {*}$test_clock -min 0    [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$test_clock -max 8000 [get_ports tap_tdo]
set_output_delay {*}$test_clock -min 0    [get_ports tap_tdo]

# ---- asynchronous resets ------------------------------------------

# rst_n is asserted without a clock and released through the reset
# synchronizer, so it has no input delay. Its wire to every endpoint
# is bounded by one core period, and removal is not checked.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $::clk_period
set_false_path -hold -from [get_ports rst_n]

# trst_n clears the TAP flops without tck. The board releases it with
# tap_tms high, so it is bounded like the other TAP pins (8 ns) and
# removal is not checked.
set_max_delay -ignore_clock_latency -from [get_ports trst_n] 8000
set_false_path -hold -from [get_ports trst_n]

# ---- clk and tck crossings ----------------------------------------

# The MBIST run bit enters mbist_ctrl through a two-flop synchronizer,
# and done and busy return to tap_ctrl the same way. The results are
# read only while the synchronized done is set. Each crossing is
# bounded to one core period, so that a level reaches its receiver
# within one cycle, and hold between the asynchronous clocks is not
# checked.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $::clk_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $::clk_period
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
