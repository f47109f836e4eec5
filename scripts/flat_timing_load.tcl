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
# exception silently, so any such warning stops the run.
set ::clock_tree_built 1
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
set_propagated_clock [all_clocks]

# The bank's SDC derates its line SRAMs, which have only a typical view, and
# the flat run does not read that file.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
