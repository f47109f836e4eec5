source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)
source $::env(LAYER_PARASITICS_FILE)

# VIEW OF ONE CORNER
# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
set corner [lindex $::env(CORNERS) 0]
set ::SIGNOFF_MODE func
set ::TPF_VIEWS 1
if {$::env(VIEWS_TREE)} {
  set ::clock_tree_built 1
}
source $::env(TPF_SDC)
estimate_parasitics -placement
if {$::env(VIEWS_TREE)} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$::env(VIEWS_NAME).lib

if {$::env(VIEWS_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
