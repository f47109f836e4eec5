# The return registers were held in the strip through global placement. They
# are released so that legalisation can settle them once they are resized.
foreach inst [[ord::get_db_block] getInsts] {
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
