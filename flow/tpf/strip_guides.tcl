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
source $::env(PROJECT_DIR)/flow/tpf/strip_nets.tcl
set strip_nets [lmap net [tpf_strip_nets] {$net getName}]

# tpf_route_alone: routes the named nets alone in a session of their own
# (strip_route.tcl) and gives each of them the guides of that route, in the
# database, with the flags that the route gave them. Every other net keeps
# its own guides. Returns how many nets took new guides.
proc tpf_route_alone {block names tag} {
  set work $::env(RESULTS_DIR)/${tag}_guides
  file mkdir $work
  set file [open $work/nets.txt w]
  puts $file [join $names \n]
  close $file
  write_db $work/input.odb
  set ::env(STRIP_ODB) $work/input.odb
  set ::env(STRIP_NETS) $work/nets.txt
  set ::env(STRIP_GUIDE) $work/guides.txt
  exec openroad -no_splash -threads $::env(NUM_CORES) -exit $::env(PROJECT_DIR)/flow/tpf/strip_route.tcl \
    > $::env(LOG_DIR)/5_1_${tag}_route.log 2>@1

  set tech [ord::get_db_tech]
  set replaced [dict create]
  set file [open $::env(STRIP_GUIDE)]
  while {[gets $file line] >= 0} {
    lassign $line name layer via x0 y0 x1 y1 congested jumper on_term
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$tag guides: no net $name"
    }
    if {![dict exists $replaced $name]} {
      $net clearGuides
      dict set replaced $name 1
    }
    set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer \
      [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $on_term
  }
  close $file
  set missing [llength [lmap name $names {if {[dict exists $replaced $name]} continue; set name}]]
  if {$missing} {
    error "$tag guides: $missing nets have no guide from the separate route"
  }
  file delete $work/input.odb
  return [dict size $replaced]
}

puts "strip guides: [tpf_route_alone $block $strip_nets strip] strip nets take the guides of their own route"
source $::env(PROJECT_DIR)/flow/tpf/strip_straight.tcl
puts "strip guides: [tpf_straighten_strip_nets $block $strip_nets] detoured two-pin strip nets take a straight guide"

# LONG NETS OF THE BAND
# Routed with every other net, the band's long nets go round the short ones:
# on run 025's global route, 495 of the 4,794 nets over 80 um of span (strip
# nets aside) had guides longer than 1.5 times their span plus 20 um, the
# worst the fill bus from both south banks' pins to one buffer (502 um for
# 148 um). Routed alone, 8 of them did. With TPF_LONG_ALONE_UM set, the
# detoured nets over that span take the guides of a route of their own, as
# the strip nets do, and the detailed router works out their crossings with
# the short nets. Run 026 gave every net over 80 um (4,895) its own route's
# guides, and the detailed router's first pass left 67,205 violations
# against run 021's 30,415, with 56,349 still 60% into its second pass: the
# guides of nets routed apart overlap beyond the band's tracks.
if {[info exists ::env(TPF_LONG_ALONE_UM)] && $::env(TPF_LONG_ALONE_UM) ne ""} {
  set strip [dict create]
  foreach name $strip_nets {
    dict set strip $name 1
  }
  set least [$block micronsToDbu $::env(TPF_LONG_ALONE_UM)]
  set long_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL RESET SCAN}} continue
    if {[dict exists $strip [$net getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} continue
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $least && [tpf_guide_length $net] > 1.5 * $span + [$block micronsToDbu 20]} {
      lappend long_nets [$net getName]
    }
  }
  puts "strip guides: [tpf_route_alone $block $long_nets long] detoured band nets over $::env(TPF_LONG_ALONE_UM) um take the guides of their own route"
}
source $::env(PROJECT_DIR)/flow/tpf/grt_layers_restore.tcl
