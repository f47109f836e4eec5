source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
source $::env(LAYER_PARASITICS_FILE)

if {$::env(REPORT_TREE)} {
  set ::clock_tree_built 1
}
source $::env(TPF_SDC)
estimate_parasitics -placement

puts "REPORT mode $mode on [file tail $::env(REPORT_ODB)]"
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set setup [sta::format_time [sta::worst_slack_scene $scene max] 1]
  set total [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1]
  set hold [sta::format_time [sta::worst_slack_scene $scene min] 1]
  puts "REPORT $corner setup wns $setup ps tns $total ps, hold wns $hold ps"
}
if {$::env(REPORT_TREE)} {
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner [expr {$time * 1e12}]
      }
    }
    dict for {corner values} $times {
      set values [lsort -real $values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "REPORT %s %s insertion %.1f to %.1f ps, mean %.1f, skew %.1f" $clock $corner \
        [lindex $values 0] [lindex $values end] $mean [expr {[lindex $values end] - [lindex $values 0]}]]
    }
  }
}

if {$::env(REPORT_TREE)} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins [$inst getName]/clk] {
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        dict for {corner time} $corners {
          puts [format "REPORT %s clock %s %.1f ps, %.1f ps ahead of the mean" [$inst getName] $corner \
            [expr {$time * 1e12}] [expr {[mean_clock_arrival $clock $corner] - [sta::time_sta_ui $time]}]]
        }
      }
    }
  }
}

set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} continue
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
  puts [format "REPORT cells %s %d (%.1f%%)" $vt $count [expr {100.0 * $count / $total}]]
}

report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

