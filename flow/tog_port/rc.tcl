# Wire values for estimates: the platform's, with clock wires on M5

# The platform prices clock wires at 51 ohm/um, well over the 19 of M5, where the
# tree's trunks are routed, which made the first trees far too slow.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
