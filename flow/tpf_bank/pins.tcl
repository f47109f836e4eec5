source $::env(PROJECT_DIR)/flow/lib/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]

# Spans over the logic and over the SRAM row
set row_x0 $core_x1
set row_x1 $core_x0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set row_x0 [expr {min($row_x0, [$box xMin] / double($dbu))}]
  set row_x1 [expr {max($row_x1, [$box xMax] / double($dbu))}]
}
set test_x0 [expr {$row_x1 - 10.0}]

# CLOCK AND RESET
# The top's tree reaches each bank at the middle of its pin edge.
place_north_pins {rst_n clk test_mode} [expr {$middle - 1.0}] [expr {$middle + 1.0}] {M3}

# REQUESTS AND GRANT
set requests {}
foreach port {0 1 2 3} {
  foreach field {valid miss slot line tag} {
    lappend requests {*}[port_bits "req${port}_${field}*"]
  }
}
lappend requests {*}[port_bits grant_valid] {*}[port_bits grant_port*]
place_north_pins $requests [expr {$core_x0 + 1.0}] [expr {$row_x0 - 1.0}] {M3}

# FILL AND RETURN BUSES
set fill {}
foreach field {valid slot line data} {
  lappend fill {*}[port_bits "fill_${field}*"]
}
place_north_pins $fill $row_x0 $test_x0 {M3}

set return {}
foreach field {valid hit port slot tag data} {
  lappend return {*}[port_bits "ret_${field}*"]
}
place_north_pins $return $row_x0 $test_x0 {M3}

# BIST AND SCAN
set test {}
foreach field {en we re addr data fail} {
  lappend test {*}[port_bits "bist_${field}*"]
}
lappend test {*}[port_bits scan_en] {*}[port_bits scan_in*] {*}[port_bits scan_out*]
place_north_pins $test $test_x0 $core_x1 {M3}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins left unplaced: $unplaced"
}
