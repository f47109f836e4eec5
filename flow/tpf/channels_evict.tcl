# Pre detailed placement: cells that repair put in the channels or the south
# mouth, where no row is, go to the nearest row edge first (channels.tcl).
source $::env(PROJECT_DIR)/flow/tpf/channels.tcl
tpf_channels_evict
