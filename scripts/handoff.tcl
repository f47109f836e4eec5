source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

# TIMING VIEW OF ONE CORNER
# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the next level up. The view is
# timed on the sign-off extraction of the corner.
set corner [lindex $::env(CORNERS) 0]
set ::SIGNOFF_MODE func
set ::TPF_VIEWS 1
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$::env(HANDOFF_CORNER).lib
puts "handoff: $::env(DESIGN_NAME) timing view at $::env(HANDOFF_CORNER)"

if {$::env(HANDOFF_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).lef
  puts "handoff: $::env(DESIGN_NAME) abstract"
}
