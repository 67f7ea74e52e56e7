# ------------------------------------------------------------------
# shift.sdc   Scan shift mode settings for both levels
# ------------------------------------------------------------------

# Shift runs at 100 MHz, and the scan pins take 4 ns each way.
set ::clk_period     10000
set ::scan_in_delay  4000
set ::scan_out_delay 4000

# The tester holds test mode through load and unload. scan_en stays
# free, so that both shift and capture paths are timed at this period.
set_case_analysis 1 [get_ports scan_mode]
