# STRIP NETS
# Nets with pins both in the strip and in the band. They cross the south banks
# on M7 and take the guides of a global route of their own (strip_guides.tcl).
proc tpf_strip_nets {} {
  set block [ord::get_db_block]
  set south [[$block findInst u_bank0] getBBox]
  set north [[$block findInst u_bank2] getBBox]
  set strip_top [$south yMin]
  set band_bottom [$south yMax]
  set band_top [$north yMin]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL RESET SCAN}} continue
    set points {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend points $y
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend points $y
      }
    }
    set strip 0
    set band 0
    foreach y $points {
      if {$y < $strip_top} {
        set strip 1
      } elseif {$y > $band_bottom && $y < $band_top} {
        set band 1
      }
    }
    if {$strip && $band} {
      lappend nets $net
    }
  }
  return $nets
}
