# LAYERS FOR THE GLOBAL ROUTER (pre global route)
# CUGR leaves the lowest layer of the signal range almost unused: with M2-M7
# it put about 2% of M2's capacity to use across the top, and the horizontal
# load of the band and the strip fell on M4 and M6 (overflow 547,167 on the
# tree of run 010). With M1 in the range and nearly closed, it routes on M2,
# and the same database overflowed by 144,489. The detailed router gets the
# stock range back after the global route (grt_layers_restore.tcl).
set_routing_layers -signal M1-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M1 0.99
# The upper layers carry long straight runs with no pins to reach: over the
# banks M7 holds only the band-to-strip wires between the straps, which are
# already taken out of its capacity. The stock 25% reserve on them is cut to
# 20% (M5), 15% (M6) and 10% (M7); on run 010's tree the overflow went from
# 144,489 to 92,553, the most on M7 over the south banks (97% to 86% used).
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.10
