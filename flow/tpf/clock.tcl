source $::env(PROJECT_DIR)/scripts/sram_clock.tcl
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
estimate_parasitics -placement

# LEAF SPLIT
# Leaves whose sinks span over 80 um are split into parts of at most 60 um
# (clock_trunk.tcl), and the new buffers legalised, before the branches are
# balanced on them.
clock_trunk_split_leaves 80 60
detailed_placement
estimate_parasitics -placement

# BRANCH BALANCE
# The trunk's branches are evened out on the built tree and the whole tree
# delayed to 540 ps of mean insertion at SS, 50 ps inside the cap, with the
# bank pins leading by 172 ps. On run 016's extraction the banks' flops sat
# 230 ps after their clock pin (pin 232.8 ps, flops 445 to 483 ps at SS), and
# the placement estimate had put the same pins 58 ps later than extraction
# did, so the 252 ps of the bank's own view left its flops 67 ps ahead of the
# top's (skew 147 ps over both levels).
clock_trunk_balance 540 172
estimate_parasitics -placement

# COUNTER SRAM CLOCKS
# The counter SRAMs need 50 ps of hold on every input, so they are clocked
# 30 to 50 ps ahead of their registers, within the skew cap. Their own buffer
# and wire take about 50 ps, so the driver leads by 80 to 110 ps.
sram_clock_attach $::sram_clock_pins clk 80 110
global_connect
detailed_placement
estimate_parasitics -placement

# PORT BUDGETS ON THE BUILT TREE
# The SDC counts port delays from the mean register arrival, which exists only
# once the tree is built, so it is read again before timing is repaired.
source $::env(TPF_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
