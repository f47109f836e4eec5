set block [ord::get_db_block]
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
estimate_parasitics -placement

# SRAM CLOCKS
# Each SRAM gets a buffer of its own beside its clock pin, fed from an ungated
# tree buffer whose slow-corner arrival lies 60 to 100 ps ahead of the mean
# register arrival, so that the SRAM is clocked about 50 ps early. The SRAM
# inputs need 50 ps of hold at every corner, which at 20 ps ahead ran the hold
# repair out of buffers (RSZ-0060). Hung straight on a tree net, a pin far from
# its driver added 100 ps of wire.
proc ungated {net} {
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

set mean [mean_clock_arrival clk slow]
set candidates {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![ungated $net]} continue
  set pin [get_pins [$inst getName]/Y]
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]
  set lead [expr {$mean - [sta::time_sta_ui $arrival]}]
  if {$lead >= 60 && $lead <= 100} {
    lappend candidates [list $net {*}[$inst getLocation] $lead]
  }
}
if {![llength $candidates]} {
  error "no ungated clock buffer 60 to 100 ps ahead of the mean register arrival ([format %.1f $mean] ps)"
}

set buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set index 0
foreach iterm $::sram_clock_pins {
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
  set step [expr {2 * [$block getDbUnitsPerMicron]}]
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
global_connect
detailed_placement
estimate_parasitics -placement

# PORT BUDGETS ON THE BUILT TREE
# The SDC counts port delays from the mean register arrival, which exists only
# now, so it is read again before timing is repaired.
source $::env(TPF_SDC)
estimate_parasitics -placement

# REPAIR
# Port inputs carry no minimum delay and the gated registers sit late in the
# tree, so hold takes about one buffer in three cells, over the default cap.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
