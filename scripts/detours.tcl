# DETOURED NETS ON A GLOBAL ROUTE
# Counts the nets whose guides are longer than 1.5 times their pins' span
# plus 20 um (each guide box counted by its longer side less one gcell, as
# strip_straight.tcl measures them), all nets and the strip nets apart, and
# lists the worst. Fails on a database without guides.
# Usage: openroad -exit scripts/detours.tcl with PROJECT_DIR, TPF_ODB and
# optionally TPF_DETOUR_LIST (how many of the worst to list, default 25).
read_db $::env(TPF_ODB)
source $::env(PROJECT_DIR)/flow/tpf/strip_nets.tcl
source $::env(PROJECT_DIR)/flow/tpf/strip_straight.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set listed [expr {[info exists ::env(TPF_DETOUR_LIST)] ? $::env(TPF_DETOUR_LIST) : 25}]

set strip [dict create]
foreach net [tpf_strip_nets] {
  dict set strip [$net getName] 1
}
set nets 0
set guided 0
set rows {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL RESET SCAN}} continue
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
  incr nets
  if {[llength [$net getGuides]]} {
    incr guided
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set length [tpf_guide_length $net]
  if {$length > 1.5 * $span + 20 * $dbu} {
    lappend rows [list [$net getName] [dict exists $strip [$net getName]] \
      [expr {$span / $dbu}] [expr {$length / $dbu}] [llength $xs]]
  }
}
if {$guided == 0} {
  error "detours: $::env(TPF_ODB) has no guides"
}
set strip_detoured [llength [lsearch -all -index 1 $rows 1]]
puts "detours: $nets nets with two or more pins, $guided with guides"
puts "detours: [llength $rows] detoured, $strip_detoured of them among [dict size $strip] strip nets"
puts [format "%-50s %5s %9s %9s %4s" net strip "span um" "guide um" pins]
foreach row [lrange [lsort -real -decreasing -index 3 $rows] 0 [expr {$listed - 1}]] {
  lassign $row name in_strip span length pins
  puts [format "%-50s %5s %9.0f %9.0f %4d" $name [expr {$in_strip ? "yes" : "no"}] $span $length $pins]
}
