# Turns the second SRAM from the west so that its pins face away from its
# collar channel. check_floorplan must reject the result.
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set victim [lindex [lsort -integer -index 0 $macros] 1 1]
$victim setPlacementStatus PLACED
$victim setOrient MY
$victim setPlacementStatus FIRM
write_db $::env(CASE_OUT)
