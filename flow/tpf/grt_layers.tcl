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
# already taken out of its capacity. The stock 25% reserve on them was first
# cut to 20% (M5), 15% (M6) and 10% (M7); on run 010's tree the overflow went
# from 144,489 to 92,553, the most on M7 over the south banks (97% to 86%
# used).
#
# CUGR prices each gcell by the share of its tracks left, so with the stock
# 25% reserve on M2 to M4 it sent the band's long multi-pin nets round the
# crossbar's centre, whose lowest rows it counted 60 to 80% full, and up to
# the north banks' pin edge and back (run 029: 965 nets detoured, the stage
# register's inputs at -305 ps at SS on the global route). Trials of run 030
# on run 029's tree, each a global route of its own: the reserve cut to 10%
# on M4 alone left the stage inputs at -379 ps, on M2 and M3 alone -222 ps,
# on M2 to M4 -59 ps, and on M2 to M4 with 10% on M5 and 5% on M6 and M7
# -94 ps with 644 nets detoured and an overflow of 8, the least of all.
# That last setting is kept; the detailed router, which needs the room on
# M2 and M3 for pin access, judges it.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05
