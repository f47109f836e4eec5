# Port buffers and repair cells join the supplies only by a new global connect.
global_connect

# The slew of the long upper wires of the test control trees
# (test_controls.tcl, before detailed placement). The global connect leaves
# the parasitics stale (EST-0104), so they are estimated again first.
estimate_parasitics -placement
repair_design

# PLACED TIMING
# Setup is repaired once on placement parasitics, so that the placed figures
# show what the RTL leaves rather than what sizing has yet to do.
repair_timing -setup -skip_last_gasp -repair_tns 0
detailed_placement
global_connect
