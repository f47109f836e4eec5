# REPAIR ON THE GLOBAL ROUTE
# The stock repair after the global route works only with FastRoute. CUGR
# reroutes incrementally after a full route in the same session, which this
# stage has, so slew, capacitance and hold are repaired here on the global
# route's parasitics and the changed nets are routed again.
#
# The strip nets are left alone: their CUGR routes are the detours that
# strip_guides.tcl replaces, so their parasitics here are not those of the
# detailed route. The band's own long nets keep their CUGR guides, and their
# slew and load are repaired on them (run 016: 1,277 slew and 22 capacitance
# misses at sign-off on those nets, with nothing repaired after the global
# route). Setup is left to the ECO stage on extracted parasitics, since every
# return path ends on a strip net whose delay is counted on its detour here.
# Hold is repaired here because the tree stage's repair stops short (run 016:
# 649 endpoints at -41.6 ps at FF on the global route).
source $::env(PROJECT_DIR)/flow/tpf/strip_nets.tcl
set strip_nets [tpf_strip_nets]
foreach net $strip_nets {
  $net setDoNotTouch 1
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

foreach net $strip_nets {
  $net setDoNotTouch 0
}
source $::env(PROJECT_DIR)/flow/tpf/channels.tcl
tpf_channels_evict
detailed_placement
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -end_incremental
