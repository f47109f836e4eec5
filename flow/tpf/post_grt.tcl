# Post global route: hold repair, then the strip nets' own guides and the
# detailed router's layer range.
source $::env(PROJECT_DIR)/flow/tpf/grt_repair.tcl
source $::env(PROJECT_DIR)/flow/tpf/strip_guides.tcl
