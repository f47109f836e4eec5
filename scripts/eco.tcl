source $::env(SCRIPTS_DIR)/util.tcl

# One script, five kinds of session (ECO_STEP): extract, report, repair,
# guides and route. The Makefile chains them.
set step $::env(ECO_STEP)
if {$step ni {extract report repair guides route}} {
  error "eco: unknown step $step"
}

proc flow_layers {} {
  if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
  } else {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
}

proc signal_net {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

proc routable {net} {
  return [expr {[signal_net $net] && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2}]
}

proc write_guides {block names path} {
  set file [open $path w]
  foreach name $names {
    foreach guide [[$block findNet $name] getGuides] {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      puts $file [list $name [[$guide getLayer] getName] \
        [expr {$via eq "NULL" ? "" : [$via getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
  }
  close $file
}

# GUIDES
# A global route of every net, of which only the unrouted nets' guides are
# kept. The global router skips a net that has wires and does not count
# them, so run 016's 2,413 repaired nets, routed as if alone, took the
# shortest way through regions that the old wires already filled, and the
# detailed router's first pass left 47,531 violations after 47 minutes.
# Every wire is therefore taken off in this session, which writes only the
# guides. CUGR places a net's ends on the detailed router's access points,
# and the cells that the repair adds or moves have none until pin_access
# runs again (GRT-0076 on a net from a bank pin to a new hold buffer).
if {$step eq "guides"} {
  read_db $::env(ECO_IN)
  set block [ord::get_db_block]
  set file [open $::env(ECO_GUIDE_NETS)]
  set names [split [read -nonewline $file] \n]
  close $file
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[signal_net $net] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  if {[env_var_exists_and_non_empty ROUTING_LAYER_ADJUSTMENT]} {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
  }
  flow_layers
  if {[env_var_exists_and_non_empty ECO_PRE_GLOBAL_ROUTE_TCL]} {
    source $::env(ECO_PRE_GLOBAL_ROUTE_TCL)
  }
  set access_args {}
  append_env_var access_args dbProcessNode -db_process_node 1
  append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  pin_access {*}$access_args
  set route_args {}
  if {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS]} {
    set route_args $::env(GLOBAL_ROUTE_ARGS)
  }
  global_route {*}$route_args
  if {[env_var_exists_and_non_empty ECO_POST_GLOBAL_ROUTE_TCL]} {
    source $::env(ECO_POST_GLOBAL_ROUTE_TCL)
  }
  write_guides $block $names $::env(ECO_GUIDE_FILE)
  exit
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_IN)
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  error "eco: no design in $::env(ECO_IN)"
}

# NET NAMES
# The top's tree buffers name their output nets as themselves (clock_banks,
# clock_trunk_0 and ten more). The SPEF nodes of such a net (clock_banks:20)
# read as pins of the instance, and the timer left those nets without their
# full parasitics: 1,002 warnings (STA-1652) in each session on run 030's
# route, 1,028 on run 027's. Every session renames them alike before anything
# is extracted, timed or written.
set instance_names [dict create]
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    if {[$block findNet [$net getName]_net] ne "NULL"} {
      error "eco: net [$net getName] is named as an instance, and [$net getName]_net exists"
    }
    $net rename [$net getName]_net
  }
}
source $::env(LAYER_PARASITICS_FILE)
flow_layers
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# EXTRACTION
# Extraction rewrites the routed wires in the database (the bank's 775,745
# wire entries became 145,357), and the detailed router then reported 200,000
# violations, so it runs in a session of its own that writes nothing else.
# The cuts take the platform's via resistances first (cut_resistance.tcl).
if {$step eq "extract"} {
  source $::env(PROJECT_DIR)/scripts/cut_resistance.tcl
  tpf_cut_resistances
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  exit
}

# ROUTE
# Every net without wires is routed: the nets that the repair rounds created
# or changed, whose wires they took off.
if {$step eq "route"} {
  # The nets of the route's own remaining violations (run 017 stopped at
  # its twelfth pass with some) are routed again with them.
  set redone 0
  if {[env_var_exists_and_non_empty ECO_ROUTE_DRC]} {
    set file [open $::env(ECO_ROUTE_DRC)]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
    close $file
    foreach name $names {
      set net [$block findNet [string range $name 4 end]]
      if {$net eq "NULL"} {
        error "eco: no net [string range $name 4 end] of $::env(ECO_ROUTE_DRC)"
      }
      if {[routable $net] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr redone
      }
    }
  }
  puts "ECO nets of the route's violations $redone"

  # With ECO_ROUTE_ALL every net is routed again, on the guides of one global
  # route of all nets. On run 017's top the route of the changed nets alone
  # stopped 60% into its third pass (2,812 violations left, 55 minutes in)
  # with DRT-1231, a pin of an unchanged net without access point: the router
  # tore up a net next to the changes and found no way back into its pin. Its
  # passes cost as much as those of a full route (23 and 20 minutes, 37 GB),
  # since the router loads the whole top either way.
  set touched [dict create]
  foreach net [$block getNets] {
    if {[routable $net] && [$net getWire] eq "NULL"} {
      dict set touched [$net getName] 1
    }
  }
  if {[env_var_exists_and_non_empty ECO_ROUTE_ALL] && $::env(ECO_ROUTE_ALL)} {
    set cleared 0
    foreach net [$block getNets] {
      if {[routable $net] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "ECO nets of the full route $cleared"
  }

  set unrouted {}
  foreach net [$block getNets] {
    if {[routable $net] && [$net getWire] eq "NULL"} {
      lappend unrouted $net
    }
  }
  puts "ECO nets rerouted [llength $unrouted]"

  # With ECO_KEEP_GUIDES the nets that the rounds left alone keep the route
  # stage's guides, which the database still holds, and only the changed
  # nets (and any net without guides) take those of the stage's own global
  # route. The rounds timed every unchanged net on the extraction of the
  # route stage's wires; routed on a new global route, run 023's top had 833
  # nets detoured against the route stage's 750, not all the same ones, and
  # its setup fell from -52.4 ps after the rounds to -500.4 ps.
  set keep_guides [expr {[env_var_exists_and_non_empty ECO_KEEP_GUIDES] && $::env(ECO_KEEP_GUIDES)}]
  set names {}
  foreach net $unrouted {
    if {!$keep_guides || [dict exists $touched [$net getName]] || [llength [$net getGuides]] == 0} {
      lappend names [$net getName]
    }
  }
  puts "ECO nets with new guides [llength $names] (route stage's guides kept: $keep_guides)"
  set stem [file rootname $::env(ECO_OUT)]
  set violations 0
  if {[llength $unrouted]} {
    set file [open $stem.nets w]
    puts $file [join $names \n]
    close $file
    set ::env(ECO_GUIDE_NETS) $stem.nets
    set ::env(ECO_GUIDE_FILE) $stem.guides
    set ::env(ECO_STEP) guides
    set tech [ord::get_db_tech]
    set guided [dict create]
    if {[llength $names]} {
      exec $::env(OPENROAD_EXE) -no_splash -no_init -exit -threads $::env(NUM_CORES) [info script] \
        > $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM)_guides.log 2>@1
    } else {
      close [open $stem.guides w]
    }
    set file [open $stem.guides]
    while {[gets $file line] >= 0} {
      lassign $line name layer via x0 y0 x1 y1 congested jumper on_term
      set net [$block findNet $name]
      if {![dict exists $guided $name]} {
        $net clearGuides
        dict set guided $name 1
      }
      set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
      set guide [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer \
        [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $on_term
    }
    close $file
    set unguided [expr {[llength $names] - [dict size $guided]}]
    if {$unguided} {
      error "eco: $unguided nets got no guide"
    }

    # The detailed router routes every net that has guides, over the wires
    # it already has, which shorted the old wires by the hundred thousand.
    # The routed nets' guides are taken off while it runs and put back after.
    set held_guides {}
    foreach net [$block getNets] {
      if {[dict exists $guided [$net getName]] || [$net getWire] eq "NULL"} continue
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

    # The flow's own settings of the detailed route (detail_route.tcl).
    set route_args [list -output_drc $stem.drc.rpt -verbose 1]
    foreach {name flag} {DETAILED_ROUTE_END_ITERATION -droute_end_iter OR_SEED -or_seed
      OR_K -or_k dbProcessNode -db_process_node VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
      VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer DISABLE_VIA_GEN -disable_via_gen
      REPAIR_PDN_VIA_LAYER -repair_pdn_vias} {
      if {[env_var_exists_and_non_empty $name]} {
        lappend route_args $flag $::env($name)
      }
    }
    detailed_route {*}$route_args
    set violations [drt::detailed_route_num_drvs]

    foreach {net guides} $held_guides {
      foreach guide $guides {
        lassign $guide layer via_layer box congested jumper on_term
        set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $restored setIsJumper $jumper
        $restored setIsConnectedToTerm $on_term
      }
    }
  }
  puts "ECO router violations $violations"

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  # A result with violations is kept, as the route stage keeps its own:
  # sign-off's DRC reports what is left, and the run record lists it.
  write_db $::env(ECO_OUT)
  if {$violations > 0} {
    puts "ECO warning: detailed_route left $violations violations, see $stem.drc.rpt"
  }
  exit
}

# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves both corners.
# It is read for each corner by name, since a single read_spef leaves the
# fast corner's hold a few ps off. Placement estimates lie beneath it, so
# that a net without wires (new, or changed by an earlier round) is timed
# with a wire rather than with none (EST-0027). Such nets are dropped from
# the SPEF first, since its figures belong to their old pins.
set spef $::env(ECO_SPEF_IN)
if {$step eq "repair"} {
  set unrouted {}
  foreach net [$block getNets] {
    if {[routable $net] && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    set stem [file rootname $::env(ECO_OUT)]
    set file [open $stem.unrouted w]
    puts $file [join $unrouted \n]
    close $file
    exec python3 $::env(PROJECT_DIR)/scripts/spef_drop.py $spef $stem.unrouted $stem.input.spef
    set spef $stem.input.spef
  }
}

proc read_parasitics {spef} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc violators {corner check} {
  set report [file join $::env(OBJECTS_DIR) $::env(RUN_LOG_NAME_STEM)_${corner}_$check.rpt]
  report_check_types -scenes $corner -$check -violators > $report
  set file [open $report]
  set count [regexp -all -line {\(VIOLATED\)$} [read $file]]
  close $file
  return $count
}

proc report_figures {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set setup [sta::format_time [sta::worst_slack_scene $scene max] 1]
    set total [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1]
    set hold [sta::format_time [sta::worst_slack_scene $scene min] 1]
    puts "ECO $label $corner setup wns $setup ps tns $total ps hold wns $hold ps\
      slew [violators $corner max_slew] cap [violators $corner max_capacitance]"
  }
}

# CONSTRAINTS
# One session times one mode of the SDC. OpenSTA 26Q2 has modes of its own
# (read_sdc -mode, define_scene -mode), but in a session with two of them
# the parasitics estimator aborts (an assertion in setLayerRC and in
# estimate_parasitics), and read_sdc -mode func set the constraints of the
# mode read last. The modes are therefore repaired in successive sessions.
# The port budgets pick their reference register from the clock arrivals, so
# the SDC is read on extracted wires, and the SPEF once more after it because
# a load set after the SPEF is timed wrongly until the SPEF is read again.
read_parasitics $spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(ECO_MODE)
source $::env(TPF_SDC)
set_propagated_clock [all_clocks]
read_parasitics $spef

if {$step eq "report"} {
  report_figures "$::env(ECO_REPORT) $::env(ECO_MODE)"
  exit
}
report_figures "round $::env(ECO_MODE) before"

# A routed database carries its fill. Repair legalises the cells it adds,
# and with the fill still in place that failed on the top (DPL-0036, 46
# filler cells out of reach, run 015's trial), so the fill goes first and
# the route session puts it back.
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
source $::env(PROJECT_DIR)/scripts/scan_port_buffers.tcl

# The repair runs on one thread. At six, two runs from the same input
# resized 518 and 519 cells, and on one thread two runs gave the same cells.
# Hold goes last, so that setup repair does not undo its buffers.
set hold_margin 0
if {[env_var_exists_and_non_empty HOLD_SLACK_MARGIN]} {
  set hold_margin $::env(HOLD_SLACK_MARGIN)
}
set setup_margin 0
if {[env_var_exists_and_non_empty SETUP_SLACK_MARGIN]} {
  set setup_margin $::env(SETUP_SLACK_MARGIN)
}
set_thread_count 1
repair_design -verbose
if {$::env(ECO_MODE) in $::env(ECO_SETUP_MODES)} {
  repair_timing -setup -setup_margin $setup_margin -verbose
}
repair_timing -hold -hold_margin $hold_margin -verbose

# PORT HOLD
# Sign-off reads one corner a session and picks the port budgets' reference
# register for that corner. This session loads both and picks one register
# for both, which put the shift path from l2_rst_n to its synchroniser 45 ps
# apart (run 023's shift round read +33.2 ps, sign-off -12.0 ps at FF). The
# resets' first stages are bounded only by 1 ns in func and mbist (the SDC's
# RESETS) and in func and mbist the test bypass holds them off every other
# register, so in shift their paths take ECO_PORT_HOLD_EXTRA ps over the hold
# margin, by buffers at the port.
if {$::env(ECO_MODE) eq "shift" && [env_var_exists_and_non_empty ECO_PORT_HOLD_PORTS]} {
  set wanted [expr {$hold_margin + $::env(ECO_PORT_HOLD_EXTRA)}]
  set dbu [$block getDbUnitsPerMicron]
  foreach name $::env(ECO_PORT_HOLD_PORTS) {
    set port [get_ports $name]
    if {$port eq ""} {
      error "eco: no port $name"
    }
    for {set added_buffers 0} {1} {incr added_buffers} {
      set path [lindex [find_timing_paths -from $port -path_delay min] 0]
      if {$path eq ""} {
        error "eco: no hold path from $name"
      }
      set slack [get_property $path slack]
      set endpoint [get_full_name [get_property $path endpoint]]
      if {$slack >= $wanted || $added_buffers == 12} break
      set bterm [$block findBTerm $name]
      lassign [$bterm getFirstPinLocation] found x y
      insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx2_ASAP7_75t_R \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name port_hold -net_name port_hold
    }
    puts [format "ECO port hold %s to %s %.1f ps with %d buffers" $name $endpoint $slack $added_buffers]
    if {$slack < $wanted} {
      puts "ECO warning: hold from $name stays under [format %.1f $wanted] ps"
    }
  }
}
set_thread_count $::env(NUM_CORES)
report_figures "round $::env(ECO_MODE) repaired"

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
if {[llength $added] + [llength $reshaped] + $removed > 0} {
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
# A net loses its wires when it is new, its pins changed, or one of its
# cells moved or took a master of another shape. The route session routes
# it after the last round.
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    dict set moved $name 1
    continue
  }
  if {[lrange [dict get $cells_before $name] 1 end] ne [lrange [cell_key $inst] 1 end]} {
    dict set moved $name 1
  }
}
foreach inst $reshaped {
  dict set moved [$inst getName] 1
}
set touched 0
foreach net [$block getNets] {
  if {![routable $net]} continue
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
    incr touched
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "ECO nets touched $touched"
write_db $::env(ECO_OUT)
