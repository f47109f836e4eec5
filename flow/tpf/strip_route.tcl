# Global route of a list of nets alone (the strip nets, or the band's long
# nets), for strip_guides.tcl.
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

# Each guide with its flags, which a guide file does not keep (read_guides
# leaves every guide unconnected to its pins, and the detailed router then
# found no way into a pin at the die's corner, DRT-0255).
set file [open $::env(STRIP_GUIDE) w]
foreach net [$block getNets] {
  if {![dict exists $keep [$net getName]]} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    puts $file [list [$net getName] [[$guide getLayer] getName] \
      [expr {$via eq "NULL" ? "" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
}
close $file
