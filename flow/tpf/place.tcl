# Port buffers and repair cells join the supplies only by a new global connect.
global_connect

# Balanced trees for scan_en and test_mode, then the slew of their long
# upper wires.
source $::env(PROJECT_DIR)/flow/tpf/test_controls.tcl
estimate_parasitics -placement
repair_design

# PLACED TIMING
# Setup is repaired once on placement parasitics, so that the placed figures
# show what the RTL leaves rather than what sizing has yet to do.
repair_timing -setup -skip_last_gasp -repair_tns 0
detailed_placement
global_connect
