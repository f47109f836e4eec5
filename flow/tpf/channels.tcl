# PLAIN CHANNELS (pre tapcell; the procedure again before each legalisation)
# The plan draws the vertical channels between the banks plain. In run 013
# placement filled the south one with cells, whose wires shorted against the
# east bank's obstruction on M6, and packed the band's cells up to the
# channel's mouth, where 1,557 of the detailed router's 2,022 violations of
# its sixth pass sat (the banks' return pins at their inner corners, the
# channel's vertical wires on M3 and M5 and the crossbar's gates meeting in a
# few rows). A placement blockage was not seen by global placement (a trial
# of run 013 failed legalisation), but an area without rows is: the rows are
# cut out of both channels and out of a keep-out above the south channel's
# mouth before tapcell, which then caps the new row ends with taps.
#
# tpf_keepouts gives the areas in database units as {x0 y0 x1 y1} boxes.
# tpf_channels_evict moves any movable cell that repair has put there to the
# nearest row edge outside, so that legalisation settles it nearby.

# The mouth keep-out reaches 12 um beyond each side of the south channel and
# 8 um into the band: the violations of run 013 sat within 11 um east of the
# channel and mostly within 4 um of the band's lowest row.
set ::tpf_mouth_side 12.0
set ::tpf_mouth_depth 8.0

proc tpf_keepouts {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "channels: no instance $name"
    }
    set box($name) [$inst getBBox]
  }
  set side [expr {round($::tpf_mouth_side * $dbu)}]
  set depth [expr {round($::tpf_mouth_depth * $dbu)}]
  set south [list [$box(u_bank0) xMax] [$box(u_bank0) yMin] [$box(u_bank1) xMin] [$box(u_bank0) yMax]]
  set north [list [$box(u_bank2) xMax] [$box(u_bank2) yMin] [$box(u_bank3) xMin] [$box(u_bank2) yMax]]
  set mouth [list [expr {[$box(u_bank0) xMax] - $side}] [$box(u_bank0) yMax] \
    [expr {[$box(u_bank1) xMin] + $side}] [expr {[$box(u_bank0) yMax] + $depth}]]
  foreach area [list $south $north] {
    lassign $area x0 y0 x1 y1
    if {$x1 <= $x0 || $y1 <= $y0} {
      error "channels: empty channel $area"
    }
  }
  return [dict create south $south north $north mouth $mouth]
}

# Cuts every row's part inside the keep-outs. A row keeps its pieces on
# either side, each on the row's own site grid.
proc tpf_channels_cut {} {
  set block [ord::get_db_block]
  set keepouts [tpf_keepouts]
  set cut 0
  set sites 0
  foreach row [$block getRows] {
    lassign [$row getOrigin] ox oy
    set step [$row getSpacing]
    set count [$row getSiteCount]
    set box [$row getBBox]
    set spans [list [list 0 $count]]
    dict for {name area} $keepouts {
      lassign $area x0 y0 x1 y1
      if {[$box yMax] <= $y0 || [$box yMin] >= $y1} continue
      # Sites a to b-1 overlap the keep-out's open span (x0, x1).
      set a [expr {($x0 - $ox) / $step}]
      set b [expr {($x1 - $ox + $step - 1) / $step}]
      set kept {}
      foreach span $spans {
        lassign $span first last
        if {$b <= $first || $a >= $last} {
          lappend kept $span
          continue
        }
        if {$a > $first} { lappend kept [list $first $a] }
        if {$b < $last} { lappend kept [list $b $last] }
      }
      set spans $kept
    }
    if {$spans eq [list [list 0 $count]]} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set kept 0
    foreach span $spans {
      lassign $span first last
      odb::dbRow_create $block "${name}_$first" $site [expr {$ox + $first * $step}] $oy \
        $orient $direction [expr {$last - $first}] $step
      incr kept [expr {$last - $first}]
    }
    odb::dbRow_destroy $row
    incr cut
    incr sites [expr {$count - $kept}]
  }
  if {$cut == 0} {
    error "channels: no row crossed a channel"
  }
  puts "channels: $cut rows cut, $sites sites taken out of the channels and the south mouth"
}

# Moves each movable standard cell whose centre lies in a keep-out to just
# beyond its nearer south or north edge, at the same x.
proc tpf_channels_evict {} {
  set block [ord::get_db_block]
  set keepouts [tpf_keepouts]
  # The south channel and its mouth form one area for this purpose: a cell
  # in the channel's upper half leaves above the mouth.
  lassign [dict get $keepouts south] sx0 sy0 sx1 sy1
  lassign [dict get $keepouts mouth] mx0 my0 mx1 my1
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set height [$master getHeight]
    set target {}
    if {$cx > $sx0 && $cx < $sx1 && $cy > $sy0 && $cy < $my1} {
      set target [expr {$cy - $sy0 < ($sy1 - $sy0) / 2 ? $sy0 - $height : $my1}]
    } elseif {$cx > $mx0 && $cx < $mx1 && $cy > $my0 && $cy < $my1} {
      set target $my1
    } else {
      # The north channel ends at the die's edge: its cells leave into the band.
      lassign [dict get $keepouts north] x0 y0 x1 y1
      if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
        set target [expr {$y0 - $height}]
      }
    }
    if {$target eq ""} continue
    $inst setLocation [$box xMin] $target
    incr moved
  }
  puts "channels: $moved cells moved out of the channels"
  return $moved
}

# EDGE ROWS
# The die has no margin around its core, so the lowest row's VSS rail lies
# on the die's south edge, half outside it. pdngen puts no via on that rail,
# and in run 014 the final report's drop analysis found every cell of the row
# without VSS (PSM-0069, 476 instances). Rows on the south or north edge go.
proc tpf_edge_rows_cut {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
      odb::dbRow_destroy $row
      incr cut
    }
  }
  if {$cut == 0} {
    error "channels: no row on the die's south or north edge"
  }
  puts "channels: $cut rows on the die's edge cut"
}
