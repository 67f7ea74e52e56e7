# ------------------------------------------------------------------
# bist.sdc   Memory BIST mode settings for both levels
# ------------------------------------------------------------------

# The tester strobes scan_out only while shifting, so at speed the
# scan outputs are held to a short figure, not to the pins' 4 ns.
set ::clk_period     888.8
set ::scan_in_delay  400
set ::scan_out_delay 200

# March C- runs through the TAP with scan off and the core reset synchronized
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
