# Extraction rules' resistance of the mesh layers, in ohm per square.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The cuts take the platform's via resistances, as in sign-off's extraction
# and the ECO stage's (the flow's final report had taken them as shorts).
source $::env(PROJECT_DIR)/scripts/cut_resistance.tcl
puts "final report: [tpf_cut_resistances] cut layers take the platform's resistance"

# NET NAMES FOR THE NETLIST
# The database lets a net share its name with an instance, but Verilog does
# not: the clock trunk's buffers and their output nets carry the same names
# (clock_band, clock_trunk_0 and others), and Yosys stopped reading run 015's
# netlist at the first of them. Such a net takes the suffix _net before the
# netlist and the other views are written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  if {[llength [$net getBTerms]]} {
    error "final report: port net $name shares its name with an instance"
  }
  if {[$block findNet ${name}_net] ne "NULL"} {
    error "final report: cannot rename $name, ${name}_net exists"
  }
  $net rename ${name}_net
  incr renamed
}
puts "final report: $renamed nets renamed apart from instances of the same name"
