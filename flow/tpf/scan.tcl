# CROSSBAR IN THE BAND
# Global placement pulls some of the crossbar's gates after the return
# registers into the strip, where each bank's return bus then runs along the
# strip to all four ports (run 005). They are lifted into the band at the same
# x, so that only one wire per port bit comes down over the south banks. An
# inclusive region would do the same, but global placement treats every
# region as a fence (GPL-0301). Moving each register's whole multiplexer cone
# to the bottom of the band above it (run 010) packed those rows and doubled
# the global route's overflow, so only the gates in the strip move.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round($::env(TPF_STRIP) * $dbu)}]
set band_y0 [expr {$strip + [[[ord::get_db] findMaster tpf_bank] getHeight]}]
set lifted 0
foreach inst [$block getInsts] {
  if {![string match u_reqpath/u_xbar/* [$inst getName]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] x y
  if {$y >= $band_y0} continue
  $inst setLocation $x [expr {$band_y0 + 2 * ($y % $strip)}]
  incr lifted
}
puts "scan: $lifted crossbar cells lifted into the band"

# PORT BUFFERS
# The south I/O strip holds the port buffers. Global placement pulled the
# input buffers of some south pins up to 160 um into the band, next to their
# loads, so that the pin's own weak driver (BUFx2 in the specification) drove
# the long wire: 107 ps on tp0_evt_data[23] alone on the worst path of run
# 013's tree. Each input buffer of a south or west pin is put back beside its
# pin, where it drives the long wire itself; legalisation settles it.
set returned 0
set die [$block getDieArea]
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} continue
  set net [$port getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match input* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [$inst getLocation] x0 y0
  if {[$box yMin] == [$die yMin]} {
    set target [list $x [expr {$strip / 2}]]
  } elseif {[$box xMin] == [$die xMin]} {
    set target [list [expr {$x + $dbu}] $y]
  } else {
    continue
  }
  if {abs([lindex $target 0] - $x0) + abs([lindex $target 1] - $y0) < 10 * $dbu} continue
  $inst setLocation {*}$target
  incr returned
}
puts "scan: $returned input buffers returned to their pins"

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
