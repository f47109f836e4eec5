# Global route of a placed top, for the band height: overflow per layer, the
# congestion report and a picture of the congestion heat map.
# Usage: openroad -exit flow/tpf/congestion.tcl with TPF_ODB and TPF_OUT set.
read_db $::env(TPF_ODB)

# The flow's layer settings for the global route (grt_layers.tcl).
set_global_routing_layer_adjustment M2-M7 0.25
foreach {name value} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 MIN_CLK_ROUTING_LAYER M4} {
  set ::env($name) $value
}
source $::env(PROJECT_DIR)/flow/tpf/grt_layers.tcl
set_thread_count 4

# FastRoute takes the layer above a macro's highest obstruction as blocked
# too, so it would route nothing over the banks on M7. CUGR routes over them.
global_route -use_cugr -allow_congestion -verbose \
  -congestion_report_file $::env(TPF_OUT)/congestion.rpt

# CENTRE LINE
# Wires that cross the band's vertical centre line, the crossbar's cut.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {[[$block getDieArea] xMax] / 2}]
set middle_y [expr {[[$block getDieArea] yMax] / 2}]
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set west 0
  set east 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    if {$x < $middle} { set west 1 } else { set east 1 }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} continue
    if {$x < $middle} { set west 1 } else { set east 1 }
  }
  if {$west && $east} {
    incr crossing
  }
}
puts "congestion: $crossing nets have pins on both sides of the centre line"


# The regions of the floorplan for the per-layer table: strip, the channel
# between the south banks, the band and the banks, from the banks' places.
set strip_top [expr {1e9}]
set band_y0 0
set band_y1 [expr {1e9}]
set chan_x0 0
set chan_x1 [expr {1e9}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tpf_bank"} continue
  set bb [$inst getBBox]
  set strip_top [expr {min($strip_top, [$bb yMin])}]
  if {[$bb yMin] < $middle_y} {
    set band_y0 [expr {max($band_y0, [$bb yMax])}]
  } else {
    set band_y1 [expr {min($band_y1, [$bb yMin])}]
  }
  if {[$bb xMax] < $middle} {
    set chan_x0 [expr {max($chan_x0, [$bb xMax])}]
  } else {
    set chan_x1 [expr {min($chan_x1, [$bb xMin])}]
  }
}
set f [open $::env(TPF_OUT)/regions.txt w]
foreach {name value} [list die_x [[$block getDieArea] xMax] die_y [[$block getDieArea] yMax] \
    strip_top $strip_top band_y0 $band_y0 band_y1 $band_y1 chan_x0 $chan_x0 chan_x1 $chan_x1] {
  puts $f "$name [expr {double($value) / $dbu}]"
}
close $f

gui::show "source $::env(PROJECT_DIR)/flow/tpf/congestion_image.tcl" false
