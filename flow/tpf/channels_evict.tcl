# Pre detailed placement: the test controls get their trees (test_controls.tcl,
# which must run before the stage estimates parasitics, since remove_buffers
# then stops with EST-0104), and cells that repair put in the channels or the
# south mouth, where no row is, go to the nearest row edge (channels.tcl).
source $::env(PROJECT_DIR)/flow/tpf/test_controls.tcl
source $::env(PROJECT_DIR)/flow/tpf/channels.tcl
tpf_channels_evict
