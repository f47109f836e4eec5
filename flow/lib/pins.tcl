# Vertical tracks of a layer that no supply wire covers, in DBU.
proc free_vertical_tracks {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set clearance [expr {[$layer getWidth] + [$layer getSpacing]}]

  set covered {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} continue
        lappend covered [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
      }
    }
  }

  set free {}
  foreach x [$grid getGridX] {
    set blocked 0
    foreach span $covered {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend free $x
    }
  }
  return $free
}

# Spread pins evenly over [from, to] um of the north edge, in the order given,
# taking the layers in turn and the nearest free track of each.
proc place_north_pins {pins from to layers} {
  global pin_tracks pin_used
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set top [expr {[[$block getDieArea] yMax] / double($dbu)}]
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / double($count)}]

  foreach layer_name $layers {
    if {![info exists pin_tracks($layer_name)]} {
      set pin_tracks($layer_name) [free_vertical_tracks $layer_name]
    }
  }

  set index 0
  foreach pin $pins {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set wanted [expr {round(($from + ($index + 0.5) * $step) * $dbu)}]
    set best ""
    foreach x $pin_tracks($layer_name) {
      if {[info exists pin_used($layer_name,$x)]} continue
      if {$best eq "" || abs($x - $wanted) < abs($best - $wanted)} {
        set best $x
      }
    }
    if {$best eq ""} {
      error "no free $layer_name track left for $pin"
    }
    set pin_used($layer_name,$best) 1

    set layer [[ord::get_db_tech] findLayer $layer_name]
    set width [expr {[$layer getWidth] / double($dbu)}]
    set length [expr {max(4 * $width, [$layer getArea] / $width)}]
    place_pin -pin_name $pin -layer $layer_name \
      -location [list [expr {$best / double($dbu)}] $top] \
      -pin_size [list $width $length] -force_to_die_boundary
    incr index
  }
}

# Block pins whose names match the pattern, bits in ascending order.
proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}
