set block [ord::get_db_block]
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
estimate_parasitics -placement

# SRAM CLOCKS
# Each SRAM is put back on the ungated register tree, on the buffer output
# nearest to it whose slow-corner arrival lies 50 to 80 ps ahead of the mean
# register arrival. The SRAM inputs need 50 ps of hold at every corner, and
# at 30 ps ahead the hold repair on the 139 inputs of each SRAM ran out of
# buffers (RSZ-0060). The read path gains the same time.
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
set buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![ungated $net]} continue
  set pin [get_pins [$inst getName]/Y]
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]
  lappend buffers [list $net {*}[$inst getLocation] [expr {$mean - [sta::time_sta_ui $arrival]}]]
}

# Tree stages lie about 30 ps apart
set candidates {}
foreach buffer $buffers {
  if {[lindex $buffer 3] >= 50 && [lindex $buffer 3] <= 80} {
    lappend candidates $buffer
  }
}
if {![llength $candidates]} {
  error "no ungated clock buffer 50 to 80 ps ahead of the mean register arrival ([format %.1f $mean] ps)"
}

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
  $iterm connect $best
  puts [format "%s clocked from %s, %.1f ps ahead of the mean" [[$iterm getInst] getName] [$best getName] $best_lead]
}

# PORT BUDGETS ON THE BUILT TREE
# The SDC counts port delays from the mean register arrival, which exists only
# now, so it is read again before timing is repaired.
source $::env(TPF_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
