# STRAIGHT GUIDES FOR THE STRIP NETS
# The nets between the band and the strip cross the south banks on M7. Routed
# with the band's own nets, CUGR sent 1,196 nets on detours, among them 2-pin
# return nets taken out to the die's edge and back along the strip (up to
# 732 um for pins 173 um apart, run 015), although M7 over the banks was half
# used and no band layer had more than 64% of its tracks taken. Routed alone,
# the 2,396 strip nets run straight, so it is the band's congestion, as the
# global router counts it, that pushes them out. Their guides are therefore
# replaced by those of a global route of the strip nets alone (their runs
# along the band come to 15 um a net), and the detailed router works out
# their crossings with the band's nets. On run 015's tree that leaves 915
# detours, all inside the band. Routing every net over 80 um alone as well
# left 444, but sent some strip nets round again. The route runs in a session
# of its own, since it deletes every other net.
set block [ord::get_db_block]
set south [[$block findInst u_bank0] getBBox]
set north [[$block findInst u_bank2] getBBox]
set strip_top [$south yMin]
set band_bottom [$south yMax]
set band_top [$north yMin]

proc strip_guides_side {y} {
  upvar 1 strip_top strip_top band_bottom band_bottom band_top band_top
  if {$y < $strip_top} {
    return strip
  }
  if {$y > $band_bottom && $y < $band_top} {
    return band
  }
  return other
}

set strip_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL RESET SCAN}} continue
  set sides {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend sides [strip_guides_side $y]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend sides [strip_guides_side $y]
    }
  }
  if {"strip" in $sides && "band" in $sides} {
    lappend strip_nets [$net getName]
  }
}

set work $::env(RESULTS_DIR)/strip_guides
file mkdir $work
write_guides $work/flow.guide
set file [open $work/nets.txt w]
puts $file [join $strip_nets \n]
close $file
write_db $work/input.odb
set ::env(STRIP_ODB) $work/input.odb
set ::env(STRIP_NETS) $work/nets.txt
set ::env(STRIP_GUIDE) $work/strip.guide
exec openroad -no_splash -threads $::env(NUM_CORES) -exit $::env(PROJECT_DIR)/flow/tpf/strip_route.tcl \
  > $::env(LOG_DIR)/5_1_strip_route.log 2>@1

# MERGE
# The global router's guides are copied net by net, with each strip net's guide
# from the separate route, and read back as the database's guides.
proc strip_guides_read {path} {
  set guides [dict create]
  set name ""
  set lines {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {$line eq "("} {
      set lines [list $line]
    } elseif {$line eq ")"} {
      lappend lines $line
      dict set guides $name $lines
    } elseif {[llength $lines] && [llength $line] == 5} {
      lappend lines $line
    } else {
      set name $line
      set lines {}
    }
  }
  close $file
  return $guides
}
set flow_guides [strip_guides_read $work/flow.guide]
set alone_guides [strip_guides_read $::env(STRIP_GUIDE)]
set missing [llength [lmap name $strip_nets {if {[dict exists $alone_guides $name]} continue; set name}]]
if {$missing} {
  error "strip guides: $missing strip nets have no guide from the separate route"
}
set file [open $work/merged.guide w]
dict for {name lines} $flow_guides {
  if {[dict exists $alone_guides $name]} {
    set lines [dict get $alone_guides $name]
  }
  puts $file $name
  puts $file [join $lines \n]
}
close $file
read_guides $work/merged.guide
file delete $work/input.odb
puts "strip guides: [llength $strip_nets] strip nets take the guides of their own route"
source $::env(PROJECT_DIR)/flow/tpf/grt_layers_restore.tcl
