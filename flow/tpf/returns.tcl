# RETURN REGISTERS
# Each return register, with the inverter that drives its pin, is fixed in the
# strip above its pin through global placement. Left to the placer they
# gathered in the middle of the strip, and their pin wires then ran along the
# strip while their data came down the channel. Fixed, their data comes down
# over the south banks on M7 at the pin's own place.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set strip_rows [expr {int(($::env(TPF_STRIP) - 1.08) / 0.27)}]

# Driver of a net, followed back through buffers and inverters to a flop.
proc return_cells {net} {
  set cells {}
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    lappend cells $driver
    set master [[$driver getMaster] getName]
    if {![string match INV* $master] && ![string match BUF* $master]} {
      if {![[$driver getMaster] isSequential]} {
        return {}
      }
      return $cells
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# OCCUPIED SITES
# Rows of the strip, as lists of occupied x spans, from the cells placed so far.
for {set row 0} {$row < $strip_rows} {incr row} {
  set ::return_taken($row) {}
}
foreach row_object [$block getRows] {
  set row [expr {[lindex [$row_object getOrigin] 1] / $row_height}]
  set row_orient($row) [$row_object getOrient]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_height}]
  if {$row < $strip_rows} {
    lappend ::return_taken($row) [list [$box xMin] [$box xMax]]
  }
}

proc free_at {row x width} {
  foreach span $::return_taken($row) {
    if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# PLACEMENT
# Near the pin's x, in the strip's least crowded row there. Packed into the
# lowest rows, the registers filled the bottom third of the strip, whose wiring
# then overflowed (run 007).
set ::return_bin_width [expr {round(3.0 * $dbu)}]
proc row_load {row x} {
  set bin [expr {$x / $::return_bin_width}]
  set load 0
  foreach near [list [expr {$bin - 1}] $bin [expr {$bin + 1}]] {
    if {[info exists ::return_load($row,$near)]} {
      incr load $::return_load($row,$near)
    }
  }
  return $load
}

set fixed 0
foreach bterm [$block getBTerms] {
  if {![string match tp*_ret_* [$bterm getName]]} continue
  set cells [return_cells [$bterm getNet]]
  if {![llength $cells]} {
    error "no register drives [$bterm getName]"
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set row ""
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    set wanted [expr {(($pin_x - $width / 2) / $site_width) * $site_width}]
    set spot ""
    for {set offset 0} {$offset < 400 && $spot eq ""} {incr offset} {
      foreach x [list [expr {$wanted + $offset * $site_width}] [expr {$wanted - $offset * $site_width}]] {
        set best ""
        for {set candidate 1} {$candidate < $strip_rows} {incr candidate} {
          if {![free_at $candidate $x $width]} continue
          set load [row_load $candidate $x]
          if {$candidate eq $row} {
            set load -1
          }
          if {$best eq "" || $load < $best_load} {
            set best $candidate
            set best_load $load
          }
        }
        if {$best ne ""} {
          set spot [list $x $best]
          break
        }
      }
    }
    if {$spot eq ""} {
      error "no room in the strip for [$inst getName]"
    }
    lassign $spot x row
    $inst setOrient $row_orient($row)
    $inst setLocation $x [expr {$row * $row_height}]
    $inst setPlacementStatus FIRM
    lappend ::return_taken($row) [list $x [expr {$x + $width}]]
    incr ::return_load($row,[expr {$x / $::return_bin_width}])
    incr fixed
  }
}
puts "returns: $fixed return cells fixed in the strip's $strip_rows rows"
