# HOLD REPAIR ON THE GLOBAL ROUTE
# The stock repair after the global route works only with FastRoute, and the
# tree stage's repair leaves hold short (run 016: -50 ps at FF on the tree's
# estimate, 649 endpoints at -41.6 ps on the global route, most of them scan
# inputs of the first flop of a chain and the L2 read data). CUGR reroutes
# incrementally after a full route in the same session, which this stage has,
# so hold is repaired here on the global route's parasitics and the changed
# nets are routed again. Setup is left alone: the strip nets' global routes
# are the detours that strip_guides.tcl replaces.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
source $::env(PROJECT_DIR)/flow/tpf/channels.tcl
tpf_channels_evict
detailed_placement
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -end_incremental
