# Supply entry points for static IR drop: the integrator's bumps carry 16 um
# pads, VDD and VSS each on a 50 um grid, the two grids offset by 25 um in y.
# Every pad lies over an M9 strap of its own net, and the points where that
# strap passes under the pad are written as power.sources for sign-off.
# Usage: openroad -exit flow/tpf/bumps.tcl with TPF_ODB and TPF_SOURCES set.
read_db $::env(TPF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set pad 16.0
set grid 50.0
set step 2.0

set out [open $::env(TPF_SOURCES) w]
puts $out "# Written by flow/tpf/bumps.tcl from the top's power grid: do not edit."
puts $out "\[power\]"
foreach net_name {VDD VSS} row_offset {25.0 50.0} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  set straps [lsort -real -unique $straps]
  if {[llength $straps] < 2} {
    error "bumps: no M9 straps on $net_name"
  }

  # Every other strap, so that pads of one net stand 50 um apart.
  set columns {}
  foreach x $straps {
    if {![llength $columns] || $x - [lindex $columns end] >= $grid - 1.0} {
      lappend columns $x
    }
  }

  set points {}
  set pads 0
  for {set y $row_offset} {$y + $pad / 2 <= $die_y1} {set y [expr {$y + $grid}]} {
    foreach x $columns {
      if {$x - $pad / 2 < 0 || $x + $pad / 2 > $die_x1} continue
      incr pads
      for {set py [expr {$y - $pad / 2 + $step / 2}]} {$py < $y + $pad / 2} {set py [expr {$py + $step}]} {
        lappend points [format {["M9", %.3f, %.3f]} $x $py]
      }
    }
  }
  puts "bumps: $net_name $pads pads, [llength $points] points"
  puts $out "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
}
close $out
