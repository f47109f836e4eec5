proc picoseconds {seconds} {
  set value [sta::time_sta_ui $seconds]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    error "no constrained path gives a slack ($value)"
  }
  return [format %.1f $value]
}

proc flat_timing {} {
  uplevel #0 [list source [file join [file dirname [info script]] flat_timing_load.tcl]]
  upvar #0 flat_mode mode flat_corner corner

  # SLACK
  set setup_wns [picoseconds [sta::worst_slack_cmd max]]
  set setup_tns [picoseconds [sta::total_negative_slack_cmd max]]
  set hold_wns [picoseconds [sta::worst_slack_cmd min]]
  set hold_tns [picoseconds [sta::total_negative_slack_cmd min]]

  # WORST PATHS
  set output [open [setting FLAT_REPORT] w]
  puts $output "SLACK $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns"
  foreach {side label} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    sta::redirect_string_begin
    sta::report_path_ends [lrange $ends 0 4]
    set paths [sta::redirect_string_end]
    puts $output "\nWORST $label PATHS, $mode at $corner\n$paths"
  }
  close $output
  puts "SLACK $mode $corner setup $setup_wns ps, TNS $setup_tns ps, hold $hold_wns ps, TNS $hold_tns ps"
}

if {[catch flat_timing message]} {
  puts "FAIL flat timing: $message"
  exit 1
}
