proc clock_tree {} {
  uplevel #0 [list source [file join [file dirname [info script]] flat_timing_load.tcl]]
  upvar #0 flat_corner corner flat_banks banks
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
  foreach pin [all_registers -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $sink_cells $cell]} {
      error "register [get_full_name $pin] is of a cell that is counted as neither flop nor SRAM"
    }
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL" || $path eq ""} {
      continue
    }
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
      error "unparsed arrival at [get_full_name $pin]: [$path tag]"
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set latency [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]}]
    if {![string is double -strict $latency] || abs($latency) > 1e5} {
      error "arrival at [get_full_name $pin] is not a number: $latency"
    }
    dict set arrivals $clock $cell $latency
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

  set output [open [setting FLAT_REPORT] w]
  puts $output [join $lines "\n"]
  close $output
  puts [join $lines "\n"]
}

if {[catch clock_tree message]} {
  puts "FAIL clock tree: $message"
  exit 1
}
