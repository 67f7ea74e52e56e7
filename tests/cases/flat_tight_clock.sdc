# ------------------------------------------------------------------
# flat_tight_clock.sdc   Functional mode with a 300 ps core clock
# ------------------------------------------------------------------

set ::clk_period 300
set ::scan_delay 100

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
