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
# delayed to 520 ps of mean insertion at SS, with the bank pins leading by
# 200 ps. On run 016's extraction the banks' flops sat 230 ps after their
# clock pin, and the placement estimate had put the same pins 58 ps later
# than extraction did, so a lead of 172 ps was set. On run 027's extraction
# (the tree delayed to 540 ps with that lead, three buffers of 27.5 ps before
# the bank pins) the banks' flops came 560 to 608 ps at SS against the top's
# 516 to 575 ps (skew 143.7 ps over both levels), so the lead is raised by
# one buffer's step. The traversal and L2 port registers came 304 to 360 ps
# at FF against the agreed window's 340 ps while they had 31 ps to spare
# above the SS window's 490 ps, so the agreed mean asked of the root is
# 520 ps. The root can only be delayed, though, and the balanced tree's own
# mean came at 542.0 ps on run 030's placement, so that request adds
# nothing; the port registers' FF arrival needs a shorter tree.
clock_trunk_balance 520 200
estimate_parasitics -placement

# COUNTER SRAM CLOCKS
# The counter SRAMs need 50 ps of hold on every input, so they are clocked
# ahead of their registers, within the skew cap. Their own buffer and wire
# take about 50 ps. With the driver 80 to 110 ps ahead of the mean they came
# 463.8 to 501.7 ps at SS on run 027's extraction, the earliest sinks of both
# levels and 52 to 76 ps ahead of the mean, so the lead is cut by 20 ps and
# hold at their inputs is left to the repairs of the later stages.
sram_clock_attach $::sram_clock_pins clk 60 90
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
# The repair above works on setup and hold together. On run 030's tree it
# inserted 1,172 hold buffers and still left hold at -42.3 ps on 1,249
# endpoints (scan inputs of the residency table, the fill register and the
# L2 link), and the global route stage's hold repair, which reroutes each
# change in its session, then took about 45 minutes to mend them. With this
# hold pass of its own (run 031, the same placement) the tree stage took 4
# minutes more, added 2,465 hold buffers on 1,300 endpoints and ended at
# +18.8 ps, and the global route stage took 7 minutes (run 030: 54) with one
# hold buffer. (A trial session without the flow's dont-use list had needed
# only 38 buffers, on the kit's weaker cells.)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
