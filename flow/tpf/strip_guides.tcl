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

set work $::env(RESULTS_DIR)/strip_guides
file mkdir $work
set file [open $work/nets.txt w]
puts $file [join $strip_nets \n]
close $file
write_db $work/input.odb
set ::env(STRIP_ODB) $work/input.odb
set ::env(STRIP_NETS) $work/nets.txt
set ::env(STRIP_GUIDE) $work/strip_guides.txt
exec openroad -no_splash -threads $::env(NUM_CORES) -exit $::env(PROJECT_DIR)/flow/tpf/strip_route.tcl \
  > $::env(LOG_DIR)/5_1_strip_route.log 2>@1

# REPLACEMENT
# Only the strip nets' guides are replaced, in the database, with the flags
# that the separate route gave them. Every other net keeps its own guides.
set tech [ord::get_db_tech]
set replaced [dict create]
set file [open $::env(STRIP_GUIDE)]
while {[gets $file line] >= 0} {
  lassign $line name layer via x0 y0 x1 y1 congested jumper on_term
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "strip guides: no net $name"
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
set missing [llength [lmap name $strip_nets {if {[dict exists $replaced $name]} continue; set name}]]
if {$missing} {
  error "strip guides: $missing strip nets have no guide from the separate route"
}
file delete $work/input.odb
puts "strip guides: [dict size $replaced] strip nets take the guides of their own route"
source $::env(PROJECT_DIR)/flow/tpf/strip_straight.tcl
puts "strip guides: [tpf_straighten_strip_nets $block $strip_nets] detoured two-pin strip nets take a straight guide"
source $::env(PROJECT_DIR)/flow/tpf/grt_layers_restore.tcl
