# Stitch the scan flops into chains by placement, one set of chains per clock.
# TPF_SCAN_CHAINS names each clock port and its chain numbers (clk:0,1,2,3).
# A chain never ends on a register that matches TPF_SYNC_FIRST, since the top
# would then capture a synchroniser's first stage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set longest 1000

proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      error "scan: clock of [$net getName] passes [[$inst getMaster] getName], neither buffer nor gate"
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "scan: clock of [$net getName] too deep"
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# FLOPS BY CLOCK
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst $x $y]
}

set plan {}
foreach entry $::env(TPF_SCAN_CHAINS) {
  lassign [split $entry :] root numbers
  dict set plan $root [split $numbers ,]
}
foreach root [dict keys $domains] {
  if {![dict exists $plan $root]} {
    error "scan: no chain for the flops on clock $root"
  }
}

set sync_first {}
if {[info exists ::env(TPF_SYNC_FIRST)]} {
  set sync_first $::env(TPF_SYNC_FIRST)
}

dict for {root numbers} $plan {
  if {![dict exists $domains $root]} {
    error "scan: no flops on clock $root"
  }
  set flops [lsort -integer -index 1 [dict get $domains $root]]
  set count [llength $flops]
  set chains [llength $numbers]
  set share [expr {($count + $chains - 1) / $chains}]
  if {$share > $longest} {
    error "scan: $count flops on $root need chains of $share, over $longest"
  }

  # Vertical stripes of equal count, each walked in rows of 2 um from the
  # pin edge down, alternating direction.
  set band [expr {2 * $dbu}]
  foreach number $numbers {
    set stripe [lrange $flops 0 [expr {$share - 1}]]
    set flops [lrange $flops $share end]
    set keyed {}
    foreach flop $stripe {
      lassign $flop inst x y
      set row [expr {-($y / $band)}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $inst $row $along]
    }
    set chain {}
    foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend chain [lindex $flop 0]
    }

    for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
      set name [[lindex $chain $last] getName]
      set synchroniser 0
      foreach pattern $sync_first {
        if {[string match $pattern $name]} {
          set synchroniser 1
        }
      }
      if {!$synchroniser} break
    }
    if {$last < 0} {
      error "scan: chain $number holds only synchroniser stages"
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    # Stitch
    set net [port_net $block "scan_in\[$number\]"]
    foreach inst $chain {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]"]
        $output connect $net
      }
    }
    if {[llength [$net getBTerms]]} {
      error "scan: chain $number ends on [[lindex $chain end] getName], which already drives a port"
    }

    set port [$block findBTerm "scan_out\[$number\]"]
    if {$port eq "NULL"} {
      error "scan: no port scan_out\[$number\]"
    }
    set old [$port getNet]
    if {$old ne "NULL"} {
      $port disconnect
      set loads 0
      set ties {}
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          lappend ties [$iterm getInst]
        }
      }
      if {$loads == 0 && [llength [$old getBTerms]] == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old
      }
    }
    $port connect $net
    puts "scan: chain $number on $root, [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  }
}
