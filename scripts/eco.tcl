source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_IN)
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  error "eco: no design in $::env(ECO_IN)"
}
source $::env(LAYER_PARASITICS_FILE)
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# PARASITICS
# Extraction rewrites the routed wires in the database (the bank's 775,745
# wire entries became 145,357), and the detailed router then reported 200,000
# violations. The SPEF before the repair is therefore extracted by a second
# session of this script, and the one after only once ECO_OUT is written.
set spef_stem [file rootname $::env(ECO_OUT)]
if {[info exists ::env(ECO_SPEF)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  exit
}
set ::env(ECO_SPEF) $spef_stem.before.spef
exec $::env(OPENROAD_EXE) -no_splash -no_init -exit -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
unset ::env(ECO_SPEF)

# The kit has one set of extraction rules, so one SPEF serves both corners.
# It is read for each corner by name, since a single read_spef leaves the
# fast corner's hold a few ps off. Placement estimates lie beneath it, so
# that nets which the repair creates are timed with a wire rather than with
# none (EST-0027).
proc read_parasitics {spef} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_slack {stage} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set setup [sta::format_time [sta::worst_slack_scene $scene max] 1]
    set total [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1]
    set hold [sta::format_time [sta::worst_slack_scene $scene min] 1]
    puts "ECO $stage $corner setup wns $setup ps tns $total ps hold wns $hold ps"
  }
}

# CONSTRAINTS
# The port budgets pick their reference register from the clock arrivals, so
# the SDC is read on extracted wires, and the SPEF once more after it because
# a load set after the SPEF is timed wrongly until the SPEF is read again.
read_parasitics $spef_stem.before.spef
set ::clock_tree_built 1
source $::env(TPF_SDC)
set_propagated_clock [all_clocks]
read_parasitics $spef_stem.before.spef
report_slack before

# A routed database carries its fill. Repair legalises the cells it adds,
# and with the fill still in place that failed on the top (DPL-0036, 46
# filler cells out of reach, run 015's trial), so the fill goes first and is
# put back after the route.
remove_fillers

# SNAPSHOT
# A cell is changed when it is new or its master, place or orientation
# differs. A swap between masters of identical outline and pins keeps its
# wires.
proc cell_key {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc master_shape {master} {
  set shape [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shape [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $shape
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc signal_net {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_key $inst]
}
set nets_before {}
foreach net [$block getNets] {
  if {[signal_net $net]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# REPAIR
# CUGR, which the top needs to route over the banks on M7, reroutes
# incrementally only after a full route in the same session. From a read
# database its -end_incremental crashes (SIGSEGV in updateDbCongestion).
# The block's own layer settings for the global router come first (the top's
# M1 nearly closed and smaller reserves above M4): with the stock ones the
# top's global route overflowed by 117,796, and the incremental route inside
# repair stopped (GRT-0232). An overflow that the flow allowed is allowed
# here as well.
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
set incremental {}
if {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS] && "-use_cugr" in $::env(GLOBAL_ROUTE_ARGS)} {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  set incremental -use_cugr
}
if {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS] && "-allow_congestion" in $::env(GLOBAL_ROUTE_ARGS)} {
  lappend incremental -allow_congestion
}
global_route {*}$incremental -start_incremental

source $::env(PROJECT_DIR)/scripts/scan_port_buffers.tcl

set hold_margin 0
if {[env_var_exists_and_non_empty HOLD_SLACK_MARGIN]} {
  set hold_margin $::env(HOLD_SLACK_MARGIN)
}
repair_timing -hold -hold_margin $hold_margin -verbose
repair_timing -setup -verbose

# CHANGES
set added {}
set resized {}
set reshaped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
    set old_master [[ord::get_db] findMaster [lindex [dict get $cells_before $name] 0]]
    if {[master_shape $old_master] ne [master_shape [$inst getMaster]]} {
      lappend reshaped $inst
    }
  }
}
set removed 0
dict for {name key} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set masters {}
foreach inst $added {
  dict incr masters [[$inst getMaster] getName]
}
puts "ECO new masters $masters"
puts "ECO cells added [llength $added] resized [llength $resized] (outline or pins changed [llength $reshaped]) removed $removed"

# LEGALISATION
# Only new cells and cells whose outline changed may move. The rest are
# locked for the placer and released after it.
set changed [expr {[llength $added] + [llength $reshaped] + $removed > 0}]
if {$changed} {
  set movable [dict create]
  foreach inst [concat $added $reshaped] {
    dict set movable [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# TOUCHED NETS
# A net is rerouted when it is new, its pins changed, or one of its cells
# moved or took a master of another shape.
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    dict set moved $name 1
    continue
  }
  set before [dict get $cells_before $name]
  set now [cell_key $inst]
  if {[lrange $before 1 end] ne [lrange $now 1 end]} {
    dict set moved $name 1
  }
}
foreach inst $reshaped {
  dict set moved [$inst getName] 1
}
set touched {}
foreach net [$block getNets] {
  if {![signal_net $net]} continue
  set name [$net getName]
  set hit [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$hit} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    lappend touched $net
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO nets rerouted [llength $touched]"

# ROUTING
global_route {*}$incremental -end_incremental
if {[env_var_exists_and_non_empty ECO_POST_GLOBAL_ROUTE_TCL]} {
  source $::env(ECO_POST_GLOBAL_ROUTE_TCL)
} elseif {[env_var_exists_and_non_empty POST_GLOBAL_ROUTE_TCL]} {
  source $::env(POST_GLOBAL_ROUTE_TCL)
}

# The detailed router routes every net that has guides, over the wires it
# already has, which shorted the old wires by the hundred thousand. Only the
# touched nets keep their guides while it runs. The others are taken off and
# put back after it, for the global router of a later round.
set touched_names [dict create]
foreach net $touched {
  dict set touched_names [$net getName] 1
}
set held_guides {}
foreach net [$block getNets] {
  if {[dict exists $touched_names [$net getName]]} continue
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  if {[llength $guides]} {
    lappend held_guides $net $guides
    $net clearGuides
  }
}

set violations 0
if {[llength $touched]} {
  set drc_report $spef_stem.drc.rpt
  set route_args [list -output_drc $drc_report -verbose 1]
  foreach {name flag} {DETAILED_ROUTE_END_ITERATION -droute_end_iter OR_SEED -or_seed} {
    if {[env_var_exists_and_non_empty $name]} {
      lappend route_args $flag $::env($name)
    }
  }
  detailed_route {*}$route_args
  set violations [drt::detailed_route_num_drvs]
}
puts "ECO router violations $violations"

foreach {net guides} $held_guides {
  foreach guide $guides {
    lassign $guide layer via_layer box congested jumper on_term
    set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $on_term
  }
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# RESULT
write_db $::env(ECO_OUT)
if {[llength $touched]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_stem.after.spef
  read_parasitics $spef_stem.after.spef
}
report_slack after

if {$violations > 0} {
  error "eco: detailed_route left $violations violations, see $drc_report"
}
