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

foreach {name value} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $value} {
    fail "$name is not $value"
  } else {
    pass "$name $value"
  }
}
if {![dict exists $settings TPF_CHANNEL] || [dict get $settings TPF_CHANNEL] > 12.0} {
  fail "TPF_CHANNEL missing or over 12 um"
}

# DATABASE
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set middle [expr {$die_x1 / 2.0}]

# BANKS
# South-west R0, south-east MY, north-west MX, north-east R180, flush with the
# die's outer edges, pins facing the band, channels at most 12 um.
set expected {
  u_bank0 {R0 west south}
  u_bank1 {MY east south}
  u_bank2 {MX west north}
  u_bank3 {R180 east north}
}
set boxes {}
dict for {name want} $expected {
  lassign $want orientation side level
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "tpf_bank"} {
    fail "$name missing or not a tpf_bank"
    continue
  }
  set box [$inst getBBox]
  dict set boxes $name $box
  if {[$inst getOrient] ne $orientation} {
    fail "$name is [$inst getOrient], not $orientation"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {($side eq "west" && [$box xMin] != [$die xMin]) || ($side eq "east" && [$box xMax] != [$die xMax])} {
    fail "$name not on the $side edge"
  }
  if {$level eq "north" && [$box yMax] != [$die yMax]} {
    fail "$name not on the north edge"
  }
}
if {[dict size $boxes] == 4} {
  set south_channel [um [expr {[[dict get $boxes u_bank1] xMin] - [[dict get $boxes u_bank0] xMax]}]]
  set north_channel [um [expr {[[dict get $boxes u_bank3] xMin] - [[dict get $boxes u_bank2] xMax]}]]
  set band_y0 [um [[dict get $boxes u_bank0] yMax]]
  set band_y1 [um [[dict get $boxes u_bank2] yMin]]
  set strip [um [[dict get $boxes u_bank0] yMin]]
  foreach channel [list $south_channel $north_channel] {
    if {$channel > 12.0 || $channel <= 0} {
      fail "channel between banks [format %.3f $channel] um"
    }
  }
  if {[[dict get $boxes u_bank0] yMin] != [[dict get $boxes u_bank1] yMin]} {
    fail "south banks not level"
  }
  pass [format "banks in 2x2, channels %.3f and %.3f um, band %.2f um, strip %.2f um" \
    $south_channel $north_channel [expr {$band_y1 - $band_y0}] $strip]
} else {
  set band_y0 0
  set band_y1 $die_y1
}

# COUNTER SRAMS
# Four in the band, two west and two east of the die's centre line.
set west 0
set east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
  set box [$inst getBBox]
  if {[um [$box yMin]] < $band_y0 || [um [$box yMax]] > $band_y1} {
    fail "[$inst getName] outside the band"
  }
  if {[um [$box xMax]] <= $middle} {
    incr west
  } elseif {[um [$box xMin]] >= $middle} {
    incr east
  }
}
if {$west != 2 || $east != 2} {
  fail "counter SRAMs $west west and $east east of the centre, not two and two"
} else {
  pass "counter SRAMs in the band, two west and two east"
}

# PINS
# Side and layers by group: traversal ports south on M5 and M7 in port order,
# L2 north on M7, register, scan and BIST west at the band on M4 and M6.
proc pin_group {name} {
  if {[regexp {^tp([0-3])_} $name -> port]} { return traversal$port }
  if {$name in {clk rst_n}} { return clock }
  if {[string match l2_* $name]} { return l2 }
  return west
}
set rules {
  traversal {south {M5 M7}}
  clock {south {M5 M7}}
  l2 {north {M7}}
  west {west {M4 M6}}
}
set wrong 0
set spans {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set group [pin_group [$bterm getName]]
  lassign [dict get $rules [regsub {^traversal[0-3]$} $group traversal]] side layers
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "pin [$bterm getName] has no shape"
    incr wrong
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set at ""
      if {[$box yMin] == [$die yMin]} { set at south }
      if {[$box yMax] == [$die yMax]} { set at north }
      if {[$box xMin] == [$die xMin]} { set at west }
      if {[$box xMax] == [$die xMax]} { set at east }
      if {$at ne $side || $layer ni $layers} {
        incr wrong
        if {$wrong <= 10} {
          fail "pin [$bterm getName] on $layer at the [expr {$at eq "" ? "inside" : $at}] edge, not $side on $layers"
        }
      }
      if {$side eq "west" && ([um [$box yMin]] < $band_y0 || [um [$box yMax]] > $band_y1)} {
        incr wrong
        fail "pin [$bterm getName] on the west edge outside the band"
      }
      if {[string match traversal* $group]} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {![dict exists $spans $group]} {
          dict set spans $group [list $x $x]
        }
        lassign [dict get $spans $group] low high
        dict set spans $group [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
      }
    }
  }
}
for {set port 0} {$port < 3} {incr port} {
  set next [expr {$port + 1}]
  if {[dict exists $spans traversal$port] && [dict exists $spans traversal$next] &&
      [lindex [dict get $spans traversal$port] 1] >= [lindex [dict get $spans traversal$next] 0]} {
    fail "traversal port $port pins overlap port $next, not in port order"
    incr wrong
  }
}
if {!$wrong} {
  pass "pins by side and layer, traversal ports 0 to 3 west to east"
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
if {!$loose_supply} {
  pass "every supply pin on its net"
}

# SCAN CHAINS
# Bank chains reach the bank's scan_in and scan_out pins at index 4b+c. Top
# chains 16 to 25 run on clk and 26 on reg_clk, at most 1,000 flops each.
# Port buffers and repair buffers in a chain are followed.
proc behind {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      lappend found [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

for {set bank 0} {$bank < 4} {incr bank} {
  set inst [$block findInst u_bank$bank]
  if {$inst eq "NULL"} continue
  for {set chain 0} {$chain < 4} {incr chain} {
    set number [expr {4 * $bank + $chain}]
    set out [[$inst findITerm "scan_out\[$chain\]"] getNet]
    if {$out eq "NULL" || "scan_out\[$number\]" ni [behind $out]} {
      fail "bank $bank chain $chain does not drive scan_out\[$number\]"
    }
    set in [[$block findBTerm "scan_in\[$number\]"] getNet]
    if {$in eq "NULL" || [$inst findITerm "scan_in\[$chain\]"] ni [behind $in]} {
      fail "bank $bank chain $chain not fed from scan_in\[$number\]"
    }
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] ""
  }
}
foreach number {16 17 18 19 20 21 22 23 24 25 26} {
  set net [[$block findBTerm "scan_in\[$number\]"] getNet]
  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= 2000} {
    set loads [behind $net]
    if {"scan_out\[$number\]" in $loads} {
      set ended 1
      break
    }
    set inputs [lsearch -all -inline -not -glob $loads {[a-z]*}]
    if {[llength $inputs] != 1} {
      break
    }
    set flop [[lindex $inputs 0] getInst]
    dict unset flops [$flop getName]
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {!$ended || $length > 1000} {
    fail "chain $number breaks or runs over 1000 flops ($length)"
  } else {
    pass "chain $number: $length flops"
  }
}
if {[dict size $flops]} {
  fail "[dict size $flops] scan flops in no chain"
}

if {$failures} {
  puts "check_floorplan_top: $failures failures"
  exit 1
}
puts "check_floorplan_top: pass"
exit 0
