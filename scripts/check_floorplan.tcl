set block_name $::env(CHECK_BLOCK)
set config $::env(CHECK_CONFIG)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

# FLOW SETTINGS
set settings {}
set file [open $config]
foreach line [split [read $file] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    fail "setting $name missing from the configuration"
    return ""
  }
  return [dict get $settings $name]
}

# TARGETS
set targets {
  tpf_bank {
    utilisation 54 placed_max 70 edge north pin_layers {M3} supply_layer M6
    min_layer M2 max_layer M6 macro fakeram_256x128 orientations {MY R0 MY R0}
    channel 10.0 halo 1.0 chains {clk {0 1 2 3}}
  }
}
if {![dict exists $targets $block_name]} {
  error "no floorplan targets for $block_name"
}
set target [dict get $targets $block_name]

if {[setting CORE_UTILIZATION] != [dict get $target utilisation]} {
  fail "CORE_UTILIZATION is [setting CORE_UTILIZATION], the plan starts at [dict get $target utilisation]%"
} else {
  pass "outline sized at [dict get $target utilisation]% of the synthesised area"
}
foreach {name layer} [list MIN_ROUTING_LAYER [dict get $target min_layer] MAX_ROUTING_LAYER [dict get $target max_layer]] {
  if {[setting $name] ne $layer} {
    fail "$name is [setting $name], not $layer"
  } else {
    pass "$name $layer"
  }
}

# DATABASE
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# UTILISATION
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    incr unplaced
  }
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isFiller]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilisation [expr {100.0 * $used / $core_area}]
if {$unplaced} {
  fail "$unplaced instances unplaced"
}
if {$utilisation > [dict get $target placed_max]} {
  fail "placed utilisation [format %.1f $utilisation]%, over [dict get $target placed_max]%"
} else {
  pass "placed utilisation [format %.1f $utilisation]%"
}

# MACROS
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
set orientations {}
foreach inst $macros {
  lappend orientations [$inst getOrient]
  if {[[$inst getMaster] getName] ne [dict get $target macro]} {
    fail "macro [$inst getName] is [[$inst getMaster] getName]"
  }
  if {abs([[$inst getBBox] yMin] - [$core yMin]) > 0.27 * $dbu} {
    fail "macro [$inst getName] not on the south edge of the core"
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}
if {$orientations ne [dict get $target orientations]} {
  fail "macro orientations west to east are $orientations, not [dict get $target orientations]"
} else {
  pass "macros west to east $orientations, pins facing in pairs"
}
for {set pair 0} {$pair + 1 < [llength $macros]} {incr pair 2} {
  set west [lindex $macros $pair]
  set east [lindex $macros [expr {$pair + 1}]]
  set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {$gap < [dict get $target channel]} {
    fail "collar channel between [$west getName] and [$east getName] is [format %.2f $gap] um"
  } else {
    pass "collar channel [format %.2f $gap] um between [$west getName] and [$east getName]"
  }
}

set grid [[ord::get_db_tech] getManufacturingGrid]
for {set first 0} {$first < [llength $macros]} {incr first} {
  set inst [lindex $macros $first]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro [$inst getName] off the manufacturing grid"
  }
  foreach other [lrange $macros [expr {$first + 1}] end] {
    set next [$other getBBox]
    if {[$box xMax] > [$next xMin] && [$box xMin] < [$next xMax] && [$box yMax] > [$next yMin] && [$box yMin] < [$next yMax]} {
      fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# KEEP-OUTS
set halo [expr {round([dict get $target halo] * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
        [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies within [dict get $target halo] um of [$macro getName]"
      }
    }
  }
}
if {!$intruders} {
  pass "no cell within [dict get $target halo] um of a macro"
}

# PINS
set wrong 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne [dict get $target supply_layer]} {
          fail "supply pin [$bterm getName] on $layer"
          incr wrong
        }
        continue
      }
      if {$layer ni [dict get $target pin_layers]} {
        fail "pin [$bterm getName] on $layer"
        incr wrong
      }
      set side ""
      if {[$box yMax] == [$die yMax]} { set side north }
      if {[$box yMin] == [$die yMin]} { set side south }
      if {[$box xMin] == [$die xMin]} { set side west }
      if {[$box xMax] == [$die xMax]} { set side east }
      if {$side ne [dict get $target edge]} {
        fail "pin [$bterm getName] on the [expr {$side eq "" ? "inside" : $side}] edge"
        incr wrong
      }
    }
  }
  if {!$supply && ![llength [$bterm getBPins]]} {
    fail "pin [$bterm getName] has no shape"
    incr wrong
  }
}
if {!$wrong} {
  pass "signal pins on the [dict get $target edge] edge on [dict get $target pin_layers], supply pins on [dict get $target supply_layer]"
}

# SUPPLIES
set loose_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose_supply
      if {$loose_supply <= 5} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] not on a $type net"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName]} message]} {
    fail "grid of [$net getName]: $message"
    incr loose_supply
  }
}
if {!$loose_supply} {
  pass "every supply pin on its net, grids connected"
}

# SCAN CHAINS
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm CLK] getNet]
      } else {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# Scan inputs and the chain's output port behind a net, through the
# buffers and inverters that repair may have put into the chain.
proc scan_loads {net out} {
  set flops {}
  set reached 0
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$out in [$net getBTerms]} {
      set reached 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $reached]
}

set chained {}
dict for {root numbers} [dict get $target chains] {
  foreach number $numbers {
    set port [$block findBTerm "scan_in\[$number\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      fail "scan_in\[$number\] missing or unconnected"
      continue
    }
    set net [$port getNet]
    set out [$block findBTerm "scan_out\[$number\]"]
    set length 0
    set mixed 0
    set ended 0
    while {$length <= 5000} {
      if {$out in [$net getBTerms]} {
        set ended 1
        break
      }
      lassign [scan_loads $net $out] flops reached
      if {$reached} {
        set ended 1
        break
      }
      if {[llength $flops] != 1} {
        fail "chain $number forks or breaks after $length flops ([llength $flops] scan inputs behind [$net getName])"
        break
      }
      set flop [lindex $flops 0]
      dict set chained [$flop getName] $number
      if {[clock_root [[$flop findITerm CLK] getNet]] ne $root} {
        incr mixed
      }
      incr length
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        fail "chain $number stops at [$flop getName]"
        break
      }
    }
    if {!$ended} {
      fail "chain $number does not reach scan_out\[$number\]"
    } elseif {$length > 1000} {
      fail "chain $number holds $length flops, over 1000"
    } elseif {$mixed} {
      fail "chain $number holds $mixed flops not on $root"
    } else {
      pass "chain $number: $length flops on $root"
    }
  }
}
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    incr loose
  }
}
if {$loose} {
  fail "$loose scan flops in no chain"
}

# ROUTING LAYERS
set max_layer [[[ord::get_db_tech] findLayer [dict get $target max_layer]] getRoutingLevel]
set high 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $max_layer} {
      incr high
    }
  }
}
if {$high} {
  fail "$high signal wire shapes above [dict get $target max_layer]"
} else {
  pass "no signal wire above [dict get $target max_layer]"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
exit 0
