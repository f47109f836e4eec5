# Global route of a placed top, for the band height: overflow per layer, the
# congestion report and a picture of the congestion heat map.
# Usage: openroad -exit flow/tpf/congestion.tcl with TPF_ODB and TPF_OUT set.
read_db $::env(TPF_ODB)

set_global_routing_layer_adjustment M2-M7 0.25
# CUGR leaves the lowest layer of the range unused: M1 nearly closed in the
# range puts M2 to work, as in the flow (grt_layers.tcl).
set_routing_layers -signal M1-M7 -clock M4-M7
set_global_routing_layer_adjustment M1 0.99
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

gui::show "source $::env(PROJECT_DIR)/flow/tpf/congestion_image.tcl" false
