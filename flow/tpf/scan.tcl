# CROSSBAR ABOVE ITS PORTS
# Each return register's multiplexer is moved to the bottom of the band
# straight above the register, so that its output climbs over the south bank
# on M7 at the register's own x and only the banks' buses run along the band.
# Left where global placement put them, the multiplexers gathered at the
# channel and in the strip, and their outputs ran along the 12 um strip
# (runs 005 to 009). An inclusive region cannot do this, since global
# placement treats every region as a fence (GPL-0301).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round($::env(TPF_STRIP) * $dbu)}]
set band_y0 [expr {$strip + [[[ord::get_db] findMaster tpf_bank] getHeight]}]
set row_height [expr {round(0.27 * $dbu)}]

proc crossbar_cone {net depth} {
  set cells {}
  if {$depth == 0} {
    return $cells
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match u_reqpath/u_xbar/* [$inst getName]]} continue
    if {[[$inst getMaster] isSequential] || [$inst getPlacementStatus] ne "PLACED"} continue
    lappend cells $inst
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      lappend cells {*}[crossbar_cone [$input getNet] [expr {$depth - 1}]]
    }
  }
  return $cells
}

set moved 0
set index 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || ![[$inst getMaster] isSequential]} continue
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
  set x [lindex [$inst getLocation] 0]
  set y [expr {$band_y0 + (2 + $index % 24) * $row_height}]
  foreach cell [lsort -unique [crossbar_cone [$data getNet] 3]] {
    $cell setLocation $x $y
    incr moved
  }
  incr index
}
puts "scan: $moved crossbar cells moved above $index return registers"

# The return registers were held in the strip through global placement. They
# are released so that legalisation can settle them once they are resized.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

source $::env(PROJECT_DIR)/scripts/scan_stitch.tcl

# BANK CHAINS
# Each bank's four chains run from scan_in to scan_out at index 4b+c. The RTL
# already feeds the bank's scan_in pins, and ties the top's scan_out low.
set block [ord::get_db_block]
foreach bank {0 1 2 3} {
  set inst [$block findInst u_bank$bank]
  foreach chain {0 1 2 3} {
    set number [expr {4 * $bank + $chain}]
    set output [$inst findITerm "scan_out\[$chain\]"]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_bank${bank}_out$chain"]
      $output connect $net
    }

    set port [$block findBTerm "scan_out\[$number\]"]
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
  }
}
puts "scan: 16 bank chains joined to scan_out\[15:0\]"
