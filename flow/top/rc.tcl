# ------------------------------------------------------------------
# rc.tcl   Resistance of the top's bump layers
# ------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the power
# grid analysis. These are the extraction rules' figures; the
# capacitance is M7's, since only supply straps use these layers.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
