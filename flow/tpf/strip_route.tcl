# Global route of the strip nets alone, for strip_guides.tcl.
read_db $::env(STRIP_ODB)
set block [ord::get_db_block]
set keep [dict create]
set file [open $::env(STRIP_NETS)]
foreach name [split [read -nonewline $file] \n] {
  dict set keep $name 1
}
close $file
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $keep [$net getName]]} continue
  odb::dbNet_destroy $net
}

# The flow's layer settings (the platform's adjustment, then grt_layers.tcl).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
source $::env(PROJECT_DIR)/flow/tpf/grt_layers.tcl

global_route -use_cugr -allow_congestion -verbose
write_guides $::env(STRIP_GUIDE)
