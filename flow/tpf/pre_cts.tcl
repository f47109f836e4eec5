source $::env(PROJECT_DIR)/scripts/sram_clock.tcl
set ::sram_clock_pins [sram_clock_detach fakeram7_*]
source $::env(PROJECT_DIR)/flow/tpf/clock_trunk.tcl

source $::env(PROJECT_DIR)/scripts/scan_port_buffers.tcl
