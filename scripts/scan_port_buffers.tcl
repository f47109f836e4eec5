# SCAN INPUT BUFFERS
# The chains are stitched after the flow has buffered the ports, so a scan
# input reaches its first flop with no port buffer, which sign-off's
# electrical check refuses and which left the bank's scan_in[0] 3 ps short of
# hold at FF. Each unbuffered scan input gets a buffer beside its pin.
set block [ord::get_db_block]
set added 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {$buffered || ![llength [$net getITerms]]} continue
  lassign [$bterm getFirstPinLocation] found x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name scan_input_buffer_$added -net_name scan_input_$added
  incr added
}
puts "scan: $added scan inputs given a port buffer"
