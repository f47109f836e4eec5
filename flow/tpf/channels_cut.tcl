# Pre tapcell: the rows leave the channels between the banks and the south
# channel's mouth (channels.tcl).
source $::env(PROJECT_DIR)/flow/tpf/channels.tcl
tpf_channels_cut
