# PORT DELAYS AS APPLIED
# Sign-off's order is kept: parasitics before the SDC, since the reference
# pin of each budget is the register nearest the mean clock arrival and moves
# with the extraction.
suppress_message STA 1212
foreach library $::env(BUDGET_LIBS) {
  read_liberty $library
}
read_db $::env(BUDGET_ODB)
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(BUDGET_SPEF)] 1]
read_spef $::env(BUDGET_SPEF)
sta::set_path_divider /

set ::SIGNOFF_MODE $::env(BUDGET_MODE)
set ::clock_tree_built 1
source $::env(BUDGET_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
write_sdc -no_timestamp $::env(BUDGET_OUT).sdc

# PORT LIST
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
set list [open $::env(BUDGET_OUT).ports w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set role [expr {$name in $sources ? "clock" : "data"}]
  puts $list "$name [get_property $port direction] $role"
}
close $list
puts "budgets: $::env(BUDGET_MODE) at $::env(BUDGET_CORNER) in $::env(BUDGET_OUT)"
