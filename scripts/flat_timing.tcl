proc picoseconds {seconds} {
  set value [sta::time_sta_ui $seconds]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    error "no constrained path gives a slack ($value)"
  }
  return [format %.1f $value]
}

# Worst setup and hold slack of the paths from a group's inputs and to its
# outputs. The outside clock of every such path must sit at one of the given
# latencies, or its budget was counted from something else. A path end lives
# only until the next search, so each is reported at once.
proc port_slack {group patterns latencies} {
  upvar #0 port_paths port_paths
  set slacks {}
  foreach {side label} {max setup min hold} {
    set worst ""
    foreach {direction option} {input -from output -to} {
      set ends [find_timing_paths $option [group_ports $patterns $direction] -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]

      # Outside shift the test inputs are held by case analysis or reach
      # only scan paths that it disables.
      if {[llength $ends] == 0 && $group eq "test" && $direction eq "input"} {
        continue
      }
      if {[llength $ends] == 0} {
        error "no constrained $label path $option the $group ${direction}s"
      }
      set end [lindex $ends 0]
      if {$direction eq "input"} {
        set reference [sta::time_sta_ui [$end source_clk_latency]]
      } else {
        set reference [sta::time_sta_ui [$end target_clk_delay]]
      }
      set matched 0
      foreach latency $latencies {
        if {abs($reference - $latency) <= 0.05} {
          set matched 1
        }
      }
      if {!$matched} {
        error "the $group ${direction}s are timed from a clock at $reference ps, not at [join $latencies {, }] ps"
      }
      set slack [picoseconds [$end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        sta::redirect_string_begin
        sta::report_path_ends [list $end]
        dict set port_paths "$group $label" [sta::redirect_string_end]
      }
    }
    lappend slacks $worst
  }
  return $slacks
}

proc flat_timing {} {
  uplevel #0 [list source [file join [file dirname [info script]] flat_timing_load.tcl]]
  upvar #0 flat_mode mode flat_corner corner agreed_insertion agreed mean_arrival mean \
    agreed_groups agreed_groups sdc_groups sdc_groups

  # SLACK
  set setup_wns [picoseconds [sta::worst_slack_cmd max]]
  set setup_tns [picoseconds [sta::total_negative_slack_cmd max]]
  set hold_wns [picoseconds [sta::worst_slack_cmd min]]
  set hold_tns [picoseconds [sta::total_negative_slack_cmd min]]

  # WORST PATHS
  set worst_paths {}
  foreach {side label} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    sta::redirect_string_begin
    sta::report_path_ends [lrange $ends 0 4]
    append worst_paths "\nWORST $label PATHS, $mode at $corner\n[sta::redirect_string_end]"
  }

  # PORTS AS THE SDC TIMES THEM
  set latencies [concat [dict values [dict get $mean clk]] [dict values [dict get $mean reg_clk]]]
  set port_lines {}
  foreach {group patterns} $sdc_groups {
    set clock [expr {$group eq "register" ? "reg_clk" : "clk"}]
    set reference [format %.1f [expr {([dict get $mean $clock min] + [dict get $mean $clock max]) / 2}]]
    lappend port_lines "PORT $mode $corner $group $clock $reference [port_slack $group $patterns $latencies]"
  }

  # PORTS FROM THE AGREED INSERTION
  set_clock_latency $agreed [get_clocks clk]
  foreach {group patterns} $agreed_groups {
    lappend port_lines "PORT $mode $corner $group agreed $agreed [port_slack $group $patterns [list $agreed]]"
  }

  # REPORT
  set output [open [setting FLAT_REPORT] w]
  puts $output "SLACK $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns"
  puts $output [join $port_lines "\n"]
  puts -nonewline $output $worst_paths
  dict for {key paths} $::port_paths {
    puts $output "\nWORST [lindex $key 1] PATH AT THE [string toupper [lindex $key 0]] PORTS, $mode at $corner\n$paths"
  }
  close $output
  puts [join $port_lines "\n"]
  puts "SLACK $mode $corner setup $setup_wns ps, TNS $setup_tns ps, hold $hold_wns ps, TNS $hold_tns ps"
}

set port_paths {}
if {[catch flat_timing message]} {
  puts "FAIL flat timing: $message"
  exit 1
}
