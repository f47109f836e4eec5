# SRAM CLOCK PINS
# The tree builder gives SRAMs a macro tree of their own, far ahead of the
# registers. Their clock pins are taken off before the tree is built and hung
# on the register tree afterwards, each through a buffer of its own beside the
# pin, fed from an ungated tree buffer that leads the mean register arrival by
# min_lead to max_lead ps at the slow corner. A pin hung straight on a tree net
# far from its driver added 100 ps of wire.

proc sram_clock_detach {pattern} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm clk]
    lappend pins $iterm
    $iterm disconnect
  }
  if {![llength $pins]} {
    error "no SRAM matches $pattern"
  }
  return $pins
}

proc sram_clock_ungated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc sram_clock_attach {pins clock min_lead max_lead} {
  set block [ord::get_db_block]
  set mean [mean_clock_arrival $clock slow]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![sram_clock_ungated $net]} continue
    set pin [get_pins [$inst getName]/Y]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals $clock slow]} continue
    set lead [expr {$mean - [sta::time_sta_ui [dict get $arrivals $clock slow]]}]
    if {$lead >= $min_lead && $lead <= $max_lead} {
      lappend candidates [list $net {*}[$inst getLocation] $lead]
    }
  }
  if {![llength $candidates]} {
    error "no ungated $clock buffer $min_lead to $max_lead ps ahead of the mean register arrival ([format %.1f $mean] ps)"
  }

  set buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  set step [expr {2 * [$block getDbUnitsPerMicron]}]
  set index 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach candidate $candidates {
      lassign $candidate net net_x net_y lead
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
        set best_lead $lead
      }
    }

    set sram [$iterm getInst]
    set macro_box [$sram getBBox]
    set buffer_x [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? $x - $step : $x + $step}]
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    set local [odb::dbNet_create $block "sram_clock_$index"]
    $local setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $local
    $iterm connect $local
    puts [format "%s clocked from %s, its driver %.1f ps ahead of the mean" [$sram getName] [$best getName] $best_lead]
    incr index
  }
}
