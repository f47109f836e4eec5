source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

# CONSTRAINTS OF ONE MODE
# The SDC is read as sign-off reads it, on the built tree, and written out
# with its port budgets evaluated.
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$::env(HANDOFF_MODE).sdc
puts "handoff: $::env(DESIGN_NAME) constraints in $::env(HANDOFF_MODE)"
