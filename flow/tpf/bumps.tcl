# Supply entry points for static IR drop: the integrator's bumps carry 16 um
# pads, VDD and VSS each on a 50 um grid, the two grids offset by 25 um in
# both directions. The points where the M9 straps of a pad's own net pass
# under it are written as power.sources for sign-off.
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
foreach net_name {VDD VSS} offset {25.0 50.0} {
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

  # PADS
  # Each net's pads stand on a 50 um grid, VSS 25 um from VDD in both
  # directions, and feed every strap of their net that lies wholly under them.
  set points {}
  set pads 0
  for {set y $offset} {$y + $pad / 2 <= $die_y1} {set y [expr {$y + $grid}]} {
    for {set x $offset} {$x + $pad / 2 <= $die_x1} {set x [expr {$x + $grid}]} {
      set under [lmap strap $straps {
        if {abs($strap - $x) > $pad / 2 - 1.0} continue
        set strap
      }]
      if {[llength $under] < 2} {
        error "bumps: the $net_name pad at $x, $y um covers [llength $under] of its straps, under two"
      }
      incr pads
      foreach strap $under {
        for {set py [expr {$y - $pad / 2 + $step / 2}]} {$py < $y + $pad / 2} {set py [expr {$py + $step}]} {
          lappend points [format {["M9", %.3f, %.3f]} $strap $py]
        }
      }
    }
  }
  puts "bumps: $net_name $pads pads, [llength $points] points"
  puts $out "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
}
close $out
