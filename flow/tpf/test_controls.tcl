# TEST CONTROL TREES
# scan_en and test_mode reach every scan flop, clock gate and bank of the top.
# Placement repair strung scan_en's 20,000 loads on one chain of some fifty
# buffers (6.6 ns at SS, run 015), since its setup is a shift path that the
# flow mode leaves untimed, and it never buffered test_mode at all, since the
# flow mode holds it by case analysis (3.7 ns of slew at the gates' SE pins).
# Each control gets a balanced tree here instead: its old buffers go, its
# loads are split by place into small groups, a buffer
# at each group's centre drives it, and the buffers are grouped again until
# one group is left for the port's own input buffer.

# Leaf buffers drive nearby pins. The levels above drive long wires between
# the leaf groups, so they take fewer loads on a stronger cell.
set ::test_tree_leaf {24 BUFx4_ASAP7_75t_R}
set ::test_tree_upper {6 BUFx16f_ASAP7_75t_R}

# The net that the port's input buffer drives, or the port's own net.
proc test_tree_root {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set loads [test_tree_sinks $net]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc test_tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc test_tree_is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] && ![[$inst getMaster] isBlock]}]
}

# Buffers below the root, found by walking the fanout.
proc test_tree_buffers {net} {
  set found {}
  set open [list $net]
  while {[llength $open]} {
    set open [lassign $open current]
    foreach iterm [test_tree_sinks $current] {
      set inst [$iterm getInst]
      if {[test_tree_is_buffer $inst]} {
        lappend found [$inst getName]
        lappend open [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Splits pins, each {name x y}, by the longer side of their box until every
# group holds at most count.
proc test_tree_split {pins count} {
  if {[llength $pins] <= $count} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [test_tree_split [lrange $sorted 0 [expr {$half - 1}]] $count] \
            [test_tree_split [lrange $sorted $half end] $count]]
}

proc test_tree_pin {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [list $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# The load nearest the group's mean, so that the buffer lands on a row beside
# its loads and never over a bank or in a channel.
proc test_tree_centre {group} {
  set count [llength $group]
  set mean_x [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]]] / $count}]
  set mean_y [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]]] / $count}]
  set best {}
  set best_distance 1e9
  foreach pin $group {
    lassign $pin name x y
    set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $x $y]
    }
  }
  return $best
}

proc test_tree_build {port} {
  global test_tree_leaf test_tree_upper
  set root [test_tree_root $port]
  set old [test_tree_buffers $root]
  if {[llength $old]} {
    remove_buffers {*}$old
  }
  set root [test_tree_root $port]
  set level 0
  set added 0
  while {1} {
    lassign [expr {$level ? $test_tree_upper : $test_tree_leaf}] fanout cell
    set pins [lmap iterm [test_tree_sinks $root] {test_tree_pin $iterm}]
    if {[llength $pins] <= ($level ? 2 : 1)} {
      break
    }
    foreach group [test_tree_split $pins $fanout] {
      lassign [test_tree_centre $group] x y
      set name ${port}_tree_${level}_$added
      insert_buffer -net [$root getName] -load_pins [lmap pin $group {lindex $pin 0}] \
        -buffer_cell $cell -location [list $x $y] -buffer_name $name -net_name $name
      incr added
    }
    incr level
  }
  puts "test controls: $port drives [llength [test_tree_sinks $root]] loads from its root, $added buffers on $level levels, [llength $old] old buffers removed"
}

foreach port {scan_en test_mode} {
  test_tree_build $port
}
