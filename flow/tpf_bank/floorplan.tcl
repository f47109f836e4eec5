set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
puts "tpf_bank core [format %.2f [expr {$core_x1 - $core_x0}]] x [format %.2f [expr {$core_y1 - $core_y0}]] um"

# LINE SRAMS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  error "expected four fakeram_256x128, found [llength $srams]"
}

# One row on the south edge, flush with the east edge. Each mirrored pair faces
# its pins into a collar channel that holds the SRAM input registers, the test
# muxes and the read staging, with room for the hold buffers on every input.
set master [[ord::get_db] findMaster fakeram_256x128]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set channel 14.0
set site 0.054
set row_width [expr {4 * $sram_width + 2 * $channel}]
set row_x0 [expr {$core_x0 + floor(($core_x1 - $core_x0 - $row_width) / $site) * $site}]

if {$row_x0 - $core_x0 < 20.0} {
  error "no room for logic beside the SRAM row: [format %.1f [expr {$row_x0 - $core_x0}]] um"
}
if {$core_y1 - $core_y0 - $sram_height < 10.0} {
  error "no room for logic above the SRAM row: [format %.1f [expr {$core_y1 - $core_y0 - $sram_height}]] um"
}

set x $row_x0
foreach name $srams orientation {MY R0 MY R0} gap [list $channel 0 $channel 0] {
  place_macro -macro_name $name -location [list $x $core_y0] -orientation $orientation
  set x [expr {$x + $sram_width + $gap}]
}
