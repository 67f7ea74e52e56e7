# ------------------------------------------------------------------
# capture.sdc   At-speed capture mode settings for both levels
# ------------------------------------------------------------------

# The tester drives scan_in and strobes scan_out only while shifting,
# so at speed both scan pins are held to a short figure, not to the
# pins' 4 ns, and keep their hold checks.
set ::clk_period     $::core_period
set ::scan_in_delay  200
set ::scan_out_delay 200

# The capture pulse takes functional data, with the tester holding test mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
