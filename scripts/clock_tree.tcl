proc clock_tree {} {
  uplevel #0 [list source [file join [file dirname [info script]] flat_timing_load.tcl]]
  upvar #0 flat_corner corner flat_banks banks agreed_groups agreed_groups sdc_groups sdc_groups \
    agreed_insertion agreed
  set insertion_cap [setting CLOCK_INSERTION_CAP]
  set skew_cap [setting CLOCK_SKEW_CAP]

  # EXPECTED SINKS
  # Every flop and SRAM in the netlists is a sink, counted by cell name so
  # that the count does not rest on the timer's own register search.
  set expected {}
  set sink_cells {}
  foreach cell [get_cells -hierarchical *] {
    set reference [get_property $cell ref_name]
    if {[regexp {^fakeram} $reference]} {
      set kind SRAMs
    } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $reference]} {
      set kind flops
    } else {
      continue
    }
    set name [get_full_name $cell]
    set level [lindex [split $name /] 0]
    if {$level ni $banks} {
      set level top
    }
    dict incr expected "$level $kind"
    dict set sink_cells $name "$level $kind"
  }
  foreach level [concat top $banks] {
    if {![dict exists $expected "$level flops"]} {
      error "no flops found in $level"
    }
  }

  # ARRIVALS
  # Late arrival of the active edge, less the edge's own time, at every
  # register clock pin that the timer finds.
  sta::worst_slack_cmd max
  set arrivals {}
  set register_arrivals {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $sink_cells $cell]} {
      error "register [get_full_name $pin] is of a cell that is counted as neither flop nor SRAM"
    }
    set found [register_arrival $pin max]
    if {$found eq ""} {
      continue
    }
    lassign $found clock latency
    dict set arrivals $clock $cell $latency
    dict set register_arrivals $cell $found
  }

  # GROUPS
  set measured {}
  set by_group {}
  dict for {clock cells} $arrivals {
    dict for {cell latency} $cells {
      set group [dict get $sink_cells $cell]
      dict incr measured $group
      dict lappend by_group "$clock $group" $latency
    }
  }
  set lines {}
  dict for {group count} $expected {
    set found [expr {[dict exists $measured $group] ? [dict get $measured $group] : 0}]
    set verdict [expr {$found == $count ? "PASS" : "FAIL"}]
    lappend lines [format "%s sinks %-16s %6d of %6d clocked" $verdict $group $found $count]
  }
  dict for {key values} $by_group {
    lappend lines [format "INFO %-8s %-16s %6d sinks, late insertion %6.1f to %6.1f ps" \
      [lindex $key 0] [lrange $key 1 end] [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }

  # INSERTION AND SKEW
  foreach clock {clk reg_clk} {
    if {![dict exists $arrivals $clock]} {
      lappend lines "FAIL $clock $corner: no sink has an arrival"
      continue
    }
    set values [dict values [dict get $arrivals $clock]]
    set longest [tcl::mathfunc::max {*}$values]
    set shortest [tcl::mathfunc::min {*}$values]
    set skew [expr {$longest - $shortest}]
    set ok [expr {$longest <= $insertion_cap && $skew <= $skew_cap}]
    lappend lines [format "%s %-8s %-5s %6d sinks, insertion %6.1f ps (cap %s), skew %6.1f ps (cap %s), shortest %6.1f ps" \
      [expr {$ok ? "PASS" : "FAIL"}] $clock $corner [llength $values] $longest $insertion_cap $skew $skew_cap $shortest]
  }

  # PORT REGISTERS
  # The first register behind each input and the last ahead of each output,
  # traced through enabled arcs only, so that the func mode's case analysis
  # keeps the scan and test paths out. The traversal and L2 registers must
  # lie in the agreed window. The register port's, on reg_clk, are reported.
  set window [setting AGREED_WINDOW]
  if {[llength $window] != 2 || ![string is double -strict [lindex $window 0]]
      || ![string is double -strict [lindex $window 1]] || [lindex $window 0] >= [lindex $window 1]} {
    error "AGREED_WINDOW is not a range: $window"
  }
  lassign $window earliest latest
  foreach {group patterns} [concat $agreed_groups $sdc_groups] {
    # func holds the test ports by case analysis
    if {$group eq "test"} {
      continue
    }
    set held [dict exists $agreed_groups $group]
    set pins [concat \
      [get_fanout -from [group_ports $patterns input] -endpoints_only -flat] \
      [get_fanin -to [group_ports $patterns output] -startpoints_only -flat]]
    set registers {}
    foreach pin $pins {
      set cell [get_full_name [$pin instance]]
      if {[dict exists $sink_cells $cell]} {
        dict set registers $cell 1
      }
    }
    if {[dict size $registers] == 0} {
      lappend lines "FAIL port $group $corner: no register found at its ports"
      continue
    }
    set values {}
    set clocks {}
    set outside 0
    set unclocked 0
    set worst ""
    set worst_offset -1
    foreach cell [dict keys $registers] {
      if {![dict exists $register_arrivals $cell]} {
        incr unclocked
        continue
      }
      lassign [dict get $register_arrivals $cell] clock latency
      lappend values $latency
      dict set clocks $clock 1
      if {$latency < $earliest || $latency > $latest} {
        incr outside
      }
      if {abs($latency - $agreed) > $worst_offset} {
        set worst_offset [expr {abs($latency - $agreed)}]
        set worst [format "%s at %.1f ps" $cell $latency]
      }
    }
    if {[llength $values] == 0} {
      lappend lines "FAIL port $group $corner: none of its [dict size $registers] registers has a clock arrival"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "port %-9s %-5s %5d registers on %s, arrival %6.1f to %6.1f ps, mean %6.1f ps" \
      $group $corner [dict size $registers] [join [dict keys $clocks] ,] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
    if {$unclocked > 0} {
      lappend lines "FAIL $line, $unclocked unclocked"
    } elseif {!$held} {
      lappend lines "INFO $line"
    } elseif {$outside > 0} {
      lappend lines "FAIL $line, agreed $agreed ps (window $earliest to $latest), $outside outside, furthest $worst"
    } else {
      lappend lines "PASS $line, agreed $agreed ps (window $earliest to $latest)"
    }
  }

  set output [open [setting FLAT_REPORT] w]
  puts $output [join $lines "\n"]
  close $output
  puts [join $lines "\n"]
}

if {[catch clock_tree message]} {
  puts "FAIL clock tree: $message"
  exit 1
}
