proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set block_name [setting DESIGN_BLOCK ""]
set database [setting DESIGN_ODB ""]
set slvt_cap [setting DESIGN_SLVT_CAP 35]
set bist_cap [setting DESIGN_BIST_CAP 16]
set planned_utilisation [setting DESIGN_PLANNED_UTILISATION 54]
set bank_master tpf_bank

set failures 0
proc verdict {passed text} {
  if {$passed} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

if {$block_name ni {tpf tpf_bank}} {
  puts "FAIL design checks: DESIGN_BLOCK must be tpf or tpf_bank, not '$block_name'"
  exit 1
}
if {![file readable $database]} {
  puts "FAIL design checks: no database at '$database'"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $block_name} {
  puts "FAIL design checks: $database holds [$block getName], not $block_name"
  exit 1
}
set micron [$block getDbUnitsPerMicron]
puts "design checks of $block_name on $database"

# CELL CENSUS
# Taps, fillers, decaps and tie cells carry no logic and would thin the
# share, so only cells with a signal pin count towards the threshold mix.
set logic_cells 0
set slvt_cells 0
set logic_area 0.0
set slvt_area 0.0
set placed_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set placed_area [expr {$placed_area + $area}]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr logic_cells
  set logic_area [expr {$logic_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
    set slvt_area [expr {$slvt_area + $area}]
  }
}

# SLVT SHARE
if {$logic_cells == 0} {
  verdict 0 "SLVT share: no logic cells in $database"
} else {
  set share [expr {100.0 * $slvt_cells / $logic_cells}]
  set area_share [expr {100.0 * $slvt_area / $logic_area}]
  verdict [expr {$share <= $slvt_cap}] [format "SLVT share %.1f%% of %d logic cells (%d SLVT, %.1f%% of their area), cap %s%%" \
    $share $logic_cells $slvt_cells $area_share $slvt_cap]
}

# UTILISATION
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
if {$core_area <= 0} {
  verdict 0 "utilisation: the core has no area"
} else {
  set utilisation [expr {100.0 * ($placed_area + $macro_area) / $core_area}]
  verdict [expr {$utilisation < 100.0}] [format "utilisation %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $utilisation $placed_area $macro_area $core_area]
  if {$block_name eq "tpf_bank"} {
    puts [format "INFO utilisation %.1f%% against the %s%% the plan starts the bank at" $utilisation $planned_utilisation]
  }
}

# BIST SIGNALS
proc bist_names {terms} {
  set names {}
  foreach term $terms {
    if {[string match bist_* [$term getName]]} {
      lappend names [$term getName]
    }
  }
  return $names
}

if {$block_name eq "tpf_bank"} {
  set ports [bist_names [$block getBTerms]]
  verdict [expr {[llength $ports] > 0 && [llength $ports] <= $bist_cap}] \
    "BIST signals into the bank: [llength $ports] ports, cap $bist_cap"
} else {
  set banks 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $bank_master} {
      continue
    }
    incr banks
    set pins [bist_names [$master getMTerms]]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match bist_* [[$iterm getMTerm] getName]]} {
        dict set nets [$net getName] 1
      }
    }
    verdict [expr {[llength $pins] > 0 && [dict size $nets] > 0 && [llength $pins] <= $bist_cap && [dict size $nets] <= $bist_cap}] \
      "BIST signals into [$inst getName]: [llength $pins] pins, [dict size $nets] nets, cap $bist_cap"
  }
  verdict [expr {$banks == 4}] "bank instances: $banks of $bank_master, 4 expected"
}

if {$failures} {
  puts "design checks of $block_name: $failures FAILED"
  exit 1
}
puts "design checks of $block_name: all passed"
