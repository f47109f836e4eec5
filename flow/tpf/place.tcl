# Port buffers and repair cells join the supplies only by a new global connect.
global_connect

# The slew of the long upper wires of the test control trees
# (test_controls.tcl, before detailed placement). The global connect leaves
# the parasitics stale (EST-0104), so they are estimated again first.
estimate_parasitics -placement

# LONG NETS
# The band's long nets come out of the global route longer than their
# Steiner trees (run 016: 915 detoured, 5-pin fill and return nets up to 125 fF
# and 1.34 ns of slew at sign-off). They are buffered here at the resizer's
# shortest useful span (RSZ-0065 gives 151 um) and with a fifth of the slew
# and load limits in hand. On run 016's tree this added 2,639 buffers on 1,785
# nets, and setup on the global route went from -1,257 to -749 ps at SS, with
# 981 slew and load misses in place of 1,368.
#
# The nets between the band and the strip are kept out of it. In run 017 it
# split 1,178 of them with buffers spread along the strip's 16 um height, and
# their own global route (strip_guides.tcl) then sent 162 strip nets round the
# die's edge (run 016, without these buffers: 8), which put setup at -1,023 ps
# at SS on the routed layout. They keep the plain crossing of run 016 over the
# south banks on M7; the later repairs still size and buffer them.
source $::env(PROJECT_DIR)/flow/tpf/strip_nets.tcl
set strip_nets [tpf_strip_nets]
foreach net $strip_nets {
  $net setDoNotTouch 1
}
repair_design -max_wire_length 150 -slew_margin 20 -cap_margin 20
foreach net $strip_nets {
  $net setDoNotTouch 0
}
puts "long nets: [llength $strip_nets] strip nets kept out of the buffering"

# PLACED TIMING
# Setup is repaired once on placement parasitics, so that the placed figures
# show what the RTL leaves rather than what sizing has yet to do.
repair_timing -setup -skip_last_gasp -repair_tns 0
detailed_placement
global_connect
