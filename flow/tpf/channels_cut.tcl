# Pre tapcell: the rows leave the channels between the banks, the south
# channel's mouth and the die's edges (channels.tcl).
source $::env(PROJECT_DIR)/flow/tpf/channels.tcl
tpf_edge_rows_cut
tpf_channels_cut
