# CLOCK PORT NET (pre global route)
# The clock tree gives every net it builds, the port net `clk` among them,
# the non-default rule CTS_NDR_0 of double spacing. The port net runs 76 um
# on M3 from the pin at x = 72.693 um, between the pins of ret_data[119] and
# fill_data[134] on the next tracks, and at the pin the double spacing cannot
# be met: the detailed router of run 021 carried two Metal Spacing markers
# against that rule from its seventh pass to its 64th (about 35 minutes of
# the bank's route on 4 threads). The port net is taken off the rule, so it
# keeps the technology's spacing, to which sign-off's routing check holds
# every net in any case. The tree's own nets keep it. Keeping free tracks
# beside the pin instead moved the placement and failed sign-off's
# electrical check (run 022).
set net [[ord::get_db_block] findNet clk]
if {$net eq "NULL"} {
  error "bank route: no net clk"
}
if {[$net getNonDefaultRule] eq "NULL"} {
  error "bank route: the port net clk has no non-default rule to take off"
}
$net setNonDefaultRule NULL
puts "bank route: the port net clk keeps the technology's spacing"
