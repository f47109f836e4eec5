# REPAIR ON THE GLOBAL ROUTE
# The stock repair after the global route works only with FastRoute. CUGR
# reroutes incrementally after a full route in the same session, which this
# stage has, so hold is repaired here on the global route's parasitics and
# the changed nets are routed again (run 016: 649 endpoints at -41.6 ps at FF
# on the global route, which the tree stage's repair had left).
#
# Slew and load are not repaired here: repair_design stopped on CUGR's routes
# (RSZ-0074, a net whose route reached one of its two pins; run 017's first
# attempt), so they are left to the ECO stage on extracted parasitics, with
# setup. Setup would be misjudged here in any case, since every return path
# ends on a strip net whose delay is counted on its detour, and strip_guides.tcl
# replaces those guides after this repair.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
source $::env(PROJECT_DIR)/flow/tpf/channels.tcl
tpf_channels_evict
detailed_placement
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -end_incremental
