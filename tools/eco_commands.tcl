# ------------------------------------------------------------------
# eco_commands.tcl   Router commands of the layout ECO stages
# ------------------------------------------------------------------

# Nets added to a routed layout are routed without timing, so that the
# router weighs no slack, and only on the given layers.
proc route_added_nets {bottom top} {
  detailed_route -no_timing -verbose 0 -bottom_routing_layer $bottom -top_routing_layer $top
}

# Access points of every connected pin, as the detailed router finds
# them, stored with each instance's pins.
proc find_pin_access {} {
  pin_access
}
