# CLOCK TRUNK
# clk enters at the middle of the south edge. A wire carries it up the plain
# channel between the south banks to a buffer in the band, and two more bring
# it to the centre of the band. The strip's registers and the four bank pins
# hang on branches from the trunk's foot, and the band's registers and its
# clock gates on branches from its head. The tree builder then grows a tree
# below each branch root only, and the branches are balanced on the built tree
# by clock_trunk_balance. Needs channels.tcl.

proc clock_trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

proc clock_trunk_build {} {
  set block [ord::get_db_block]
  set south_west [[$block findInst u_bank0] getBBox]
  set south_east [[$block findInst u_bank1] getBBox]
  set north_west [[$block findInst u_bank2] getBBox]
  set channel_x [expr {([$south_west xMax] + [$south_east xMin]) / 2.0}]
  set strip_top [$south_west yMin]
  set foot_y [expr {$strip_top / 2.0}]
  set head_y [expr {([$south_west yMax] + [$north_west yMin]) / 2.0}]
  set clock [$block findNet clk]

  # SINKS BY BRANCH
  set branches {strip {} band {} gates {} banks {}}
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict lappend branches banks $iterm
    } elseif {[string match ICG* [$master getName]]} {
      dict lappend branches gates $iterm
    } else {
      lassign [$inst getLocation] x y
      dict lappend branches [expr {$y < $strip_top ? "strip" : "band"}] $iterm
    }
  }
  dict for {branch iterms} $branches {
    if {![llength $iterms]} {
      error "clock trunk: no sink on the $branch branch"
    }
    foreach iterm $iterms {
      $iterm disconnect
    }
  }

  # TRUNK
  # The channel is plain (channels.tcl), so the trunk's first span is one wire
  # of about 115 um up it, from the foot in the strip to the band's first free
  # row above the mouth keep-out. Two spans of about 30 um then reach the
  # head. Run 013 had four even spans of 44 um, with two buffers in the
  # channel.
  set row [[lindex [$block getRows] 0] getBBox]
  set band_y [expr {[lindex [dict get [tpf_keepouts] mouth] 3] + [$row dy]}]
  set spans 3
  set trunk [list [clock_trunk_buffer clock_trunk_0 $channel_x $foot_y $clock]]
  for {set stage 1} {$stage <= $spans} {incr stage} {
    set y [expr {$band_y + ($head_y - $band_y) * ($stage - 1) / ($spans - 1)}]
    lappend trunk [clock_trunk_buffer clock_trunk_$stage $channel_x $y [lindex $trunk end]]
  }

  # BRANCH ROOTS
  set roots {}
  dict for {branch iterms} $branches {
    if {$branch eq "banks"} continue
    set tap [expr {$branch eq "strip" ? 0 : $spans}]
    set y [expr {$branch eq "strip" ? $foot_y : $head_y}]
    set root [clock_trunk_buffer clock_$branch $channel_x $y [lindex $trunk $tap]]
    foreach iterm $iterms {
      $iterm connect $root
    }
    lappend roots [$root getName]
  }

  # BANK PINS
  # The tree builder gave the four bank pins an uneven tree (48 ps apart), so
  # they get a drawn one: a buffer on each side of the channel at the band's
  # centre line drives the pins above and below it. Its long spans take about
  # 100 ps, and the pins must lead the registers by the bank's own insertion,
  # so the branch leaves the trunk at its foot, three stages below the head
  # (in run 013, with one stage more in the trunk, it left at the second).
  set banks [clock_trunk_buffer clock_banks $channel_x $head_y [lindex $trunk 0]]
  set sides {}
  foreach iterm [dict get $branches banks] {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    dict lappend sides [expr {$x < $channel_x ? "west" : "east"}] [list $iterm $x]
  }
  dict for {side pins} $sides {
    set x [expr {([lindex $pins 0 1] + [lindex $pins end 1]) / 2.0}]
    set net [clock_trunk_buffer clock_banks_$side $x $head_y $banks]
    foreach pin $pins {
      [lindex $pin 0] connect $net
    }
  }

  # Each gated net and every other clock is listed too, or the tree builder
  # leaves it unbuffered.
  foreach iterm [dict get $branches gates] {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend roots [[$output getNet] getName]
      }
    }
  }
  foreach other [all_clocks] {
    foreach source [get_property $other sources] {
      set port [$block findBTerm [get_full_name $source]]
      if {$port ne "NULL" && [$port getNet] ne $clock} {
        lappend roots [[$port getNet] getName]
      }
    }
  }
  set sizes [lmap {branch iterms} $branches {format "%s %d" $branch [llength $iterms]}]
  puts "clock trunk: [expr {$spans + 1}] trunk buffers, branch sinks [join $sizes {, }]"
  return $roots
}

# Clustered by the buffer's load alone, one leaf of the fill register's gated
# branch gathered 16 flops along 150 um of the band (clock slew 121.8 ps at
# TT in run 016), so the clusters are bounded in size and diameter.
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 15 \
  -sink_clustering_max_diameter 40 -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join [clock_trunk_build]]]

# BRANCH BALANCE
# Run on the built tree, before the SRAM clocks are hung back. Every group of
# registers behind one branch root or clock gate is delayed to the latest
# group's mean arrival at the slow corner. The whole tree is then delayed at
# its root to the agreed insertion, and each bank pin to lead the mean by the
# bank's own insertion. Groups can only be delayed, so a group that arrives
# late shows in the summary.

proc clock_trunk_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      # A buffer or inverter without an output net is a dummy load.
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend sinks {*}[clock_trunk_sinks [$output getNet]]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc clock_trunk_arrival {iterm} {
  sta::worst_slack_cmd max
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $arrivals clk slow]]
}

proc clock_trunk_mean {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [clock_trunk_arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# Delays the input pins of one net by about delay ps with a chain of buffers
# beside the first pin. The step of one buffer is measured on the first chain
# only, since a full timing update for every chain takes minutes.
proc clock_trunk_delay {iterms delay cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  set first [lindex $iterms 0]
  set box [$first getBBox]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  set chain 0
  if {![info exists ::clock_trunk_step]} {
    set before [clock_trunk_arrival $first]
    insert_buffer -load_pins $names -buffer_cell $cell -location $location \
      -buffer_name clock_delay -net_name clock_delay
    [$first getNet] setSigType CLOCK
    set ::clock_trunk_step [expr {[clock_trunk_arrival $first] - $before}]
    if {$::clock_trunk_step <= 1} {
      error "clock trunk: a buffer before [lindex $names 0] adds only $::clock_trunk_step ps"
    }
    puts [format "clock trunk: %s adds %.1f ps a stage" $cell $::clock_trunk_step]
    set delay [expr {$delay - $::clock_trunk_step}]
    set chain 1
  }
  set count [expr {max(0, int(round($delay / $::clock_trunk_step)))}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -load_pins $names -buffer_cell $cell -location $location \
      -buffer_name clock_delay -net_name clock_delay
    [$first getNet] setSigType CLOCK
  }
  incr chain $count
  incr ::clock_trunk_delays $chain
  return [list $chain [expr {$chain * $::clock_trunk_step}]]
}

proc clock_trunk_balance {insertion bank_insertion {cell BUFx4_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set ::clock_trunk_delays 0
  unset -nocomplain ::clock_trunk_step

  # GROUPS
  # The tree builder moves a branch root to its tree's centre and may clone
  # it, so a branch is every root buffer that carries its name.
  foreach branch {strip band gates banks} {
    set inputs {}
    set sinks {}
    foreach inst [$block getInsts] {
      if {[regexp "^(clone_\\d+_)?clock_$branch\$" [$inst getName]]} {
        lappend inputs [$inst findITerm A]
        lappend sinks {*}[clock_trunk_sinks [[$inst findITerm Y] getNet]]
      }
    }
    dict set branches $branch [list $inputs $sinks]
  }
  set gates {}
  foreach iterm [lindex [dict get $branches gates] 1] {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        dict set gates [[$iterm getInst] getName] [list [list $iterm] [clock_trunk_sinks [$output getNet]]]
      }
    }
  }

  # MEANS
  sta::worst_slack_cmd max
  set means {}
  foreach {group entry} [concat [dict filter $branches key strip band] $gates] {
    dict set means $group [clock_trunk_mean [lindex $entry 1]]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]

  # BRANCHES AND GATES
  # The gates branch is first delayed as a whole by the least that any gate
  # lacks, and each gate then by its own remainder.
  set common [tcl::mathfunc::min {*}[lmap group [dict keys $gates] {expr {$latest - [dict get $means $group]}}]]
  set plan [list gates [list [lindex [dict get $branches gates] 0] $common]]
  foreach branch {strip band} {
    lappend plan $branch [list [lindex [dict get $branches $branch] 0] [expr {$latest - [dict get $means $branch]}]]
  }
  dict for {group entry} $gates {
    lappend plan $group [list [lindex $entry 0] [expr {$latest - [dict get $means $group] - $common}]]
  }
  foreach {group entry} $plan {
    lassign $entry inputs short
    if {$short < 5} continue
    lassign [clock_trunk_delay $inputs $short $cell] count added
    puts [format "clock trunk: %s delayed by %.1f ps with %d buffers (%.1f ps short)" $group $added $count $short]
  }

  # ROOT
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival clk slow]
  if {$mean < $insertion - 5} {
    lassign [clock_trunk_delay [list [[$block findInst clock_trunk_0] findITerm A]] [expr {$insertion - $mean}] $cell] count added
    puts [format "clock trunk: root delayed by %.1f ps with %d buffers (mean %.1f, agreed %.1f)" $added $count $mean $insertion]
    sta::worst_slack_cmd max
    set mean [mean_clock_arrival clk slow]
  }

  # BANK PINS
  set pins [lindex [dict get $branches banks] 1]
  set shorts [lmap iterm $pins {expr {$mean - $bank_insertion - [clock_trunk_arrival $iterm]}}]
  set common [tcl::mathfunc::min {*}$shorts]
  if {$common > 5} {
    lassign [clock_trunk_delay [lindex [dict get $branches banks] 0] $common $cell] count added
    puts [format "clock trunk: bank pins delayed by %.1f ps with %d buffers" $added $count]
  }
  foreach iterm $pins short $shorts {
    set name [[$iterm getInst] getName]
    set short [expr {$short - max($common, 0)}]
    if {$short > 5} {
      lassign [clock_trunk_delay [list $iterm] $short $cell] count added
      puts [format "clock trunk: %s delayed by %.1f ps with %d buffers" $name $added $count]
    } elseif {$short < -10} {
      puts [format "clock trunk: %s arrives %.1f ps late for its lead of %.1f ps" $name [expr {-$short}] $bank_insertion]
    }
  }
  sta::worst_slack_cmd max
  puts [format "clock trunk: %d delay buffers, mean register arrival %.1f ps at the slow corner" $::clock_trunk_delays [mean_clock_arrival clk slow]]
}

# LEAF SPLIT
# The tree builder's sink clusters are bounded to 15 sinks and 40 um, yet
# leaves of the fill register's gated branch kept sinks 105 to 150 um apart
# (run 023: clknet_leaf_0_u_fill/data_clk, 15 flops over 38 to 144 um of x),
# and their far flops saw 108.7 ps of clock slew at TT against 60. Each leaf
# whose sinks span more than max_um (half perimeter) is cut at the widest gap
# along its longer side, or at its middle where no gap stands out, until every
# part spans at most part_um. The largest part keeps the leaf's buffer, moved
# to its centre; every other part gets a copy of that buffer at its own
# centre, driven from the same net, so that no sink gains a stage.

proc clock_trunk_centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $xs $ys]
}

proc clock_trunk_span {iterms} {
  lassign [clock_trunk_centre $iterms] xs ys
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $dx $dy]
}

proc clock_trunk_parts {iterms limit dbu} {
  lassign [clock_trunk_span $iterms] dx dy
  if {[llength $iterms] < 2 || $dx + $dy <= $limit * $dbu} {
    return [list $iterms]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set key [expr {$axis == 0 ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    lappend keyed [list $key $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set count [llength $keyed]
  set cut [expr {$count / 2}]
  set widest 0
  for {set index 1} {$index < $count} {incr index} {
    set gap [expr {[lindex $keyed $index 0] - [lindex $keyed [expr {$index - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set at $index
    }
  }
  if {$widest > 10 * $dbu} {
    set cut $at
  }
  set low [lmap entry [lrange $keyed 0 [expr {$cut - 1}]] {lindex $entry 1}]
  set high [lmap entry [lrange $keyed $cut end] {lindex $entry 1}]
  return [concat [clock_trunk_parts $low $limit $dbu] [clock_trunk_parts $high $limit $dbu]]
}

proc clock_trunk_split_leaves {max_um part_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$master isBlock] || [regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
        set leaf 0
      } else {
        lappend sinks $iterm
      }
    }
    if {!$leaf || $driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    if {[llength $sinks] < 2} continue
    lassign [clock_trunk_span $sinks] dx dy
    if {$dx + $dy > $max_um * $dbu} {
      lappend leaves $net $driver $sinks
    }
  }
  set added 0
  foreach {net driver sinks} $leaves {
    set parts [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} \
      [clock_trunk_parts $sinks $part_um $dbu]]
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    set spans {}
    foreach part $parts {
      lassign [clock_trunk_centre $part] xs ys
      set x [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}]
      set y [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]
      lassign [clock_trunk_span $part] dx dy
      lappend spans [format "%d sinks %.0f um" [llength $part] [expr {double($dx + $dy) / $dbu}]]
      if {$part eq [lindex $parts 0]} {
        $buffer setLocation $x $y
        continue
      }
      set name clock_split_$added
      set copy [odb::dbInst_create $block [$buffer getMaster] $name]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      set output [odb::dbNet_create $block $name]
      $output setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $output
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $output
      }
      incr added
    }
    puts "clock trunk: leaf [$net getName] split into [join $spans {, }]"
  }
  puts "clock trunk: [expr {[llength $leaves] / 3}] leaves over $max_um um split, $added buffers added"
}
