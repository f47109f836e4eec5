# STRAIGHT GUIDES FOR DETOURED TWO-PIN STRIP NETS
# The global route of the strip nets alone (strip_route.tcl) still sends some
# two-pin return nets round the die: in run 021, 23 of 2,412, among them
# net37703 from a buffer at the band's south edge (92, 118 um) to
# tp_ret_data[229] in the strip (40, 1 um), 613 um of guides for 169 um of
# span, out along the band to the die's east edge, down it on M7 and back
# along the strip. CUGR's first pass overflowed 731 of those nets, and its
# rip-up took the long way round, although M7 over the south banks was at
# most 74% used in any 20 um of width (strip guides of run 021, against the
# tracks that the straps leave). The detours are the worst setup paths of the
# routed top (-866 ps at SS on tp_ret_data[1558]).
#
# Each such net is given a Z-shaped guide instead: M4 along its band pin's
# gcell row to one M7 column, M7 down over the bank, and M4 along its strip
# pin's gcell row, with via stacks at the ends and the turns. The column is
# the least used one (the other strip nets' M7 guides against the tracks the
# straps leave) between the two pins' x, widened to 10 um when they are
# closer. The detailed router keeps within the guides and settles their
# crossings with the band's nets.
#
# tpf_straighten_strip_nets: block, the names of the strip nets; replaces
# the guides of the detoured two-pin ones and returns how many.

proc tpf_guide_length {net} {
  # Guide length as the detour count measures it: each box's longer side,
  # less one gcell.
  set gcell [tpf_gcell]
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set long [expr {max([$box dx], [$box dy])}]
    if {$long > $gcell} {
      incr length [expr {$long - $gcell}]
    }
  }
  return $length
}

proc tpf_gcell {} {
  # The global router's gcell, from the guides of the database: the smallest
  # side of any guide box.
  global tpf_gcell_size
  if {[info exists tpf_gcell_size]} {
    return $tpf_gcell_size
  }
  set size 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set side [expr {min([$box dx], [$box dy])}]
      if {$side > 0 && ($size == 0 || $side < $size)} {
        set size $side
      }
    }
    if {$size > 0} break
  }
  if {$size == 0} {
    error "strip straight: no guides to take the gcell from"
  }
  set tpf_gcell_size $size
  return $size
}

proc tpf_straighten_strip_nets {block names} {
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set gcell [tpf_gcell]
  set south [[$block findInst u_bank0] getBBox]
  set bank_low [$south yMin]
  set bank_high [$south yMax]
  set m7 [$tech findLayer M7]

  # Free M7 tracks in each gcell column: the tracks whose wire keeps the
  # layer's spacing from every M7 supply strap.
  set straps {}
  set keep [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m7} {
          lappend straps [list [expr {[$box xMin] - $keep}] [expr {[$box xMax] + $keep}]]
        }
      }
    }
  }
  set straps [lsort -unique $straps]
  set capacity [dict create]
  foreach track [[$block findTrackGrid $m7] getGridX] {
    set blocked 0
    foreach strap $straps {
      if {$track > [lindex $strap 0] && $track < [lindex $strap 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      dict incr capacity [expr {$track / $gcell}]
    }
  }
  # Use of each column by the strip nets' M7 guides across the bank row.
  set use [dict create]
  foreach name $names {
    foreach guide [[$block findNet $name] getGuides] {
      set box [$guide getBox]
      if {[$guide getLayer] eq $m7 && [$box yMin] <= $bank_low && [$box yMax] >= $bank_high} {
        dict incr use [expr {[$box xMin] / $gcell}]
      }
    }
  }

  set straightened 0
  foreach name $names {
    set net [$block findNet $name]
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 2} continue
    # Each pin's place and the gcells that its shapes touch.
    set band {}
    set strip {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      set box [$iterm getBBox]
      set cells [list [expr {([$box xMin] / $gcell) * $gcell}] [expr {([$box yMin] / $gcell) * $gcell}] \
        [expr {([$box xMax] / $gcell + 1) * $gcell}] [expr {([$box yMax] / $gcell + 1) * $gcell}]]
      if {$y > $bank_high} {
        set band [list $x $y $cells]
      } elseif {$y < $bank_low} {
        set strip [list $x $y $cells]
      }
    }
    if {$band eq {} || $strip eq {}} continue
    lassign $band bx by band_cells
    lassign $strip sx sy strip_cells
    set span [expr {abs($bx - $sx) + abs($by - $sy)}]
    if {[tpf_guide_length $net] <= 1.5 * $span + 20 * $dbu} continue

    # The column: least used against its free tracks, between the pins.
    set low [expr {min($bx, $sx)}]
    set high [expr {max($bx, $sx)}]
    set widen [expr {10 * $dbu - ($high - $low)}]
    if {$widen > 0} {
      set low [expr {$low - $widen / 2}]
      set high [expr {$high + $widen / 2}]
    }
    set best {}
    set best_ratio 0
    for {set column [expr {$low / $gcell}]} {$column <= $high / $gcell} {incr column} {
      if {![dict exists $capacity $column]} continue
      set used [expr {[dict exists $use $column] ? [dict get $use $column] : 0}]
      set ratio [expr {double($used + 1) / [dict get $capacity $column]}]
      if {$best eq {} || $ratio < $best_ratio} {
        set best $column
        set best_ratio $ratio
      }
    }
    if {$best eq {}} {
      error "strip straight: no free M7 column between the pins of $name"
    }
    dict incr use $best

    set column [expr {$best * $gcell}]
    set boxes {}
    foreach {cells up} [list $band_cells 1 $strip_cells 0] {
      lassign $cells x0 y0 x1 y1
      # The pin's via stack, M1 to M4, over every gcell its shapes touch.
      foreach {layer via} {M1 M2 M2 M3 M3 M4} {
        lappend boxes [list $layer $via $x0 $y0 $x1 $y1]
      }
      # M4 along the pin's lowest gcell row to the column, and up to M7.
      lappend boxes [list M4 M4 [expr {min($x0, $column)}] $y0 [expr {max($x1, $column + $gcell)}] [expr {$y0 + $gcell}]]
      foreach {layer via} {M4 M5 M5 M6 M6 M7} {
        lappend boxes [list $layer $via $column $y0 [expr {$column + $gcell}] [expr {$y0 + $gcell}]]
      }
      if {$up} {
        set band_row $y0
      } else {
        set strip_row $y0
      }
    }
    # M7 down over the bank between the two rows.
    lappend boxes [list M7 M7 $column $strip_row [expr {$column + $gcell}] [expr {$band_row + $gcell}]]

    $net clearGuides
    foreach box $boxes {
      lassign $box layer via x0 y0 x1 y1
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] \
        [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    incr straightened
  }
  return $straightened
}
