source $::env(PROJECT_DIR)/scripts/sram_clock.tcl
set ::sram_clock_pins [sram_clock_detach fakeram7_*]

# The channels have no rows (channels.tcl). Clock and repair buffers that
# land there would be out of the legaliser's reach, so every legalisation of
# this stage, the flow's own after the tree builder included, first moves
# them to the nearest row edge.
source $::env(PROJECT_DIR)/flow/tpf/channels.tcl
if {[info commands tpf_detailed_placement_stock] eq ""} {
  rename detailed_placement tpf_detailed_placement_stock
  proc detailed_placement {args} {
    tpf_channels_evict
    tpf_detailed_placement_stock {*}$args
  }
}
source $::env(PROJECT_DIR)/flow/tpf/clock_trunk.tcl

source $::env(PROJECT_DIR)/scripts/scan_port_buffers.tcl
source $::env(PROJECT_DIR)/flow/tpf/scan_outputs.tcl
