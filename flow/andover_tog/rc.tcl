# Wire values for estimates: the platform's, clock wires on M5, and the grid's top layers

# The platform prices clock wires at 51 ohm/um, well over the 19 of M5, where the
# tree's trunks are routed.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
