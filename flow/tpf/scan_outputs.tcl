# SCAN OUTPUT BUFFERS
# A chain ends wherever its stitching by place left its last flop, and the
# output port's buffer stood beside that flop. In run 016 chain 21 ended in
# the strip, and the west-edge pin of scan_out[21] hung on 41 fF of wire
# (359 ps of slew, output setup -37 ps at SS). Each scan output whose driver
# lies far from its pin gets a buffer beside the pin, so that the long wire
# is in the design and the tree stage's repair can buffer it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  lassign [$bterm getFirstPinLocation] found x y
  lassign [$driver getAvgXY] found driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) < 20 * $dbu} continue
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name scan_output_buffer_$added -net_name scan_output_$added
  incr added
}
puts "scan: $added scan outputs given a buffer at the pin"
