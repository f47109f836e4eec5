source $::env(PLATFORM_DIR)/setRC.tcl

# The tree is routed on M4 to M7, so its wires are estimated as M5 rather than
# by the platform's mean clock resistance, which is nearly three times higher.
set_wire_rc -clock -layer M5
