# ------------------------------------------------------------------
# handoff_sdc_unresolved.sdc   Port budget left unresolved
# ------------------------------------------------------------------

set_input_delay -max 400 {*}[at_mean_arrival clk] [get_ports {in_valid[0]}]
