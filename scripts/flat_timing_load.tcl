proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "missing or empty input $path"
  }
}

set flat_mode [setting FLAT_MODE]
set flat_corner [setting FLAT_CORNER]
set flat_top [setting FLAT_TOP]
set flat_bank [setting FLAT_BANK]
set flat_banks [setting FLAT_BANKS]
set top_netlist [setting FLAT_TOP_NETLIST]
set bank_netlist [setting FLAT_BANK_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set bank_spef [setting FLAT_BANK_SPEF]
set sdc [setting FLAT_SDC]
foreach input [concat [setting FLAT_LIBS] $top_netlist $bank_netlist $top_spef $bank_spef $sdc] {
  need_file $input
}
puts "FLAT session $flat_mode $flat_corner"

# LIBERTY
# The kit's libraries are in ps and fF, the SRAMs' in ns. The first library
# read sets the command units, so they are fixed here to the kit's.
foreach library [setting FLAT_LIBS] {
  read_liberty $library
}
set_cmd_units -time ps -capacitance fF

# NETLISTS
# The bank's module comes first so that the top links its instances to it.
read_verilog $bank_netlist
read_verilog $top_netlist
link_design $flat_top

set bank_cells -1
foreach instance $flat_banks {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne $flat_bank} {
    error "$instance is not an instance of $flat_bank"
  }
  set count [llength [get_cells -quiet $instance/*]]
  if {$count == 0 || ($bank_cells >= 0 && $count != $bank_cells)} {
    error "$instance links to $count cells of $flat_bank's netlist"
  }
  set bank_cells $count
}
puts "FLAT linked [llength [get_cells -hierarchical *]] leaf cells, $bank_cells in each bank"

# PARASITICS
read_spef $top_spef
foreach instance $flat_banks {
  read_spef -path $instance $bank_spef
}

# A driver without parasitics is timed as if its wire were free. Only a port
# or pin that drives nothing, such as a tree's dummy load, may stay bare.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "unparsed parasitic annotation report:\n$annotation"
}
set bare {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    set driver 0
  } elseif {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    set driver 1
  } else {
    error "unannotated driver $name is neither a port nor a pin"
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > $driver} {
    lappend bare $name
  }
}
if {[llength $bare] > 0 || $partial > 0} {
  error "parasitics missing on [llength $bare] loaded drivers ([lrange $bare 0 9]) and partly on $partial"
}
puts "FLAT parasitics on every loaded driver, $unannotated that drive nothing left bare"

# CONSTRAINTS
# The top's SDC is read flat. A name in it that matches nothing would drop an
# exception silently, so any such warning stops the run. The clocks are still
# ideal while it is read, so the sign-off helper gives the port budgets no
# reference pin and they count from the clock edge plus the clock's ideal
# latency, set below.
set ::clock_tree_built 0
set ::SIGNOFF_MODE $flat_mode
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$failed} {
  error "reading $sdc: $message"
}
if {[regexp -line {^Warning.*(not found|no valid objects).*$} $sdc_log unmatched]} {
  error "$sdc does not apply flat: $unmatched"
}

# The bank's SDC derates its line SRAMs, which have only a typical view, and
# the flat run does not read that file.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# CLOCK TREE
# The tree is propagated from each clock's source port, while the clocks stay
# ideal. OpenSTA adds an ideal clock's latency to the port delays only, so the
# internal paths keep the block's own tree.
foreach clock [all_clocks] {
  set_propagated_clock [get_property $clock sources]
}

# Clock and early (min) or late (max) arrival at a register clock pin
proc register_arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL" || $path eq ""} {
    return {}
  }
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
    error "unparsed arrival at [get_full_name $pin]: [$path tag]"
  }
  set edge [expr {$mark eq "^" ? "rise" : "fall"}]
  set latency [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]}]
  if {![string is double -strict $latency] || abs($latency) > 1e5} {
    error "arrival at [get_full_name $pin] is not a number: $latency"
  }
  return [list $clock $latency]
}

# MEAN ARRIVAL
# Each clock's ideal latency is the mean early and late arrival at the top's
# own flops, because sign-off's SDC counts the budgets from the top flop
# nearest that mean and leaves the banks and SRAMs out as macros. The flat
# timing later moves clk alone to the agreed insertion. reg_clk is not on the
# core spine and has none, so it keeps the mean.
sta::worst_slack_cmd max
set samples {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[lindex [split [get_full_name $cell] /] 0] in $flat_banks
      || [string match fakeram* [get_property $cell ref_name]]} {
    continue
  }
  foreach side {min max} {
    set found [register_arrival $pin $side]
    if {$found ne ""} {
      dict lappend samples "[lindex $found 0] $side" [lindex $found 1]
    }
  }
}
set mean_arrival {}
foreach clock {clk reg_clk} {
  foreach side {min max} {
    if {![dict exists $samples "$clock $side"]} {
      error "no register has a $side arrival on $clock"
    }
    set values [dict get $samples "$clock $side"]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set_clock_latency -$side $mean [get_clocks $clock]
    dict set mean_arrival $clock $side $mean
  }
  puts [format "FLAT %s mean register arrival %.1f ps early, %.1f ps late" $clock \
    [dict get $mean_arrival $clock min] [dict get $mean_arrival $clock max]]
}
set agreed_insertion [setting AGREED_INSERTION]

# PORT GROUPS
# The traversal and L2 ports are held to the agreed insertion. The register
# port runs on reg_clk, and the test ports on the tester's clock in shift, so
# both are timed as the SDC times them.
set agreed_groups {traversal tp* L2 l2_*}
set sdc_groups {register reg_* test {scan_* test_mode mbist_mode bist_*}}

proc group_ports {patterns direction} {
  if {$direction eq "input"} {
    set candidates [all_inputs -no_clocks]
  } else {
    set candidates [all_outputs]
  }
  set ports {}
  foreach port $candidates {
    foreach pattern $patterns {
      if {[string match $pattern [get_full_name $port]]} {
        lappend ports $port
        break
      }
    }
  }
  if {[llength $ports] == 0} {
    error "no $direction port matches $patterns"
  }
  return $ports
}
