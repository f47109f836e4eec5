source $::env(PROJECT_DIR)/flow/lib/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set middle [expr {$die_width / 2.0}]

# FREE TRACKS
# Tracks of a layer that no supply wire comes too near, in DBU. A pin keeps
# the spacing that the layer's table asks beside the supply wire's width for
# a parallel run as long as the wire (72 nm beside the top's straps on M4 to
# M7), not the spacing of two wires of minimum width (24 or 32 nm). With the
# latter, 24 return pins on M5 stood 48 nm from a VSS strap, and the
# detailed router could not clear them (run 014). This replaces the shared
# free_vertical_tracks for the top, and serves the west edge as well.
proc free_tracks {layer_name direction} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set half [expr {[$layer getWidth] / 2}]

  set covered {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {$direction eq "vertical"} {
          set low [$box xMin]
          set high [$box xMax]
          set run [expr {[$box yMax] - [$box yMin]}]
        } else {
          set low [$box yMin]
          set high [$box yMax]
          set run [expr {[$box xMax] - [$box xMin]}]
        }
        set spacing [$layer getSpacing [expr {$high - $low}] $run]
        lappend covered [list [expr {$low - $spacing - $half}] [expr {$high + $spacing + $half}]]
      }
    }
  }

  # A pin keeps a micron from the die's corners, where no via fits beside it
  # (run 016: tp0_req_data[4] took the M7 track at x = 0 once the wider M7
  # straps filled the tracks nearer its place, DRT-0255).
  set die [$block getDieArea]
  set margin [$block micronsToDbu 1.0]
  set end [expr {$direction eq "vertical" ? [$die xMax] : [$die yMax]}]
  set free {}
  foreach track [expr {$direction eq "vertical" ? [$grid getGridX] : [$grid getGridY]}] {
    if {$track < $margin || $track > $end - $margin} continue
    set blocked 0
    foreach span $covered {
      if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend free $track
    }
  }
  return $free
}

proc free_vertical_tracks {layer_name} {
  return [free_tracks $layer_name vertical]
}

proc free_horizontal_tracks {layer_name} {
  return [free_tracks $layer_name horizontal]
}

# Spread pins evenly over [from, to] um of the south or west edge, in the order
# given, taking the layers in turn and the nearest free track of each.
proc place_edge_pins {edge pins from to layers} {
  global edge_tracks edge_used
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / double($count)}]

  foreach layer_name $layers {
    if {![info exists edge_tracks($layer_name)]} {
      if {$edge eq "south"} {
        set edge_tracks($layer_name) [free_vertical_tracks $layer_name]
      } else {
        set edge_tracks($layer_name) [free_horizontal_tracks $layer_name]
      }
    }
  }

  set index 0
  foreach pin $pins {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set wanted [expr {round(($from + ($index + 0.5) * $step) * $dbu)}]
    set best ""
    foreach track $edge_tracks($layer_name) {
      if {[info exists edge_used($layer_name,$track)]} continue
      if {$best eq "" || abs($track - $wanted) < abs($best - $wanted)} {
        set best $track
      }
    }
    if {$best eq ""} {
      error "no free $layer_name track left for $pin"
    }
    set edge_used($layer_name,$best) 1

    set layer [[ord::get_db_tech] findLayer $layer_name]
    set width [expr {[$layer getWidth] / double($dbu)}]
    set length [expr {max(4 * $width, [$layer getArea] / $width)}]
    set track [expr {$best / double($dbu)}]
    if {$edge eq "south"} {
      place_pin -pin_name $pin -layer $layer_name -location [list $track 0] \
        -pin_size [list $width $length] -force_to_die_boundary
    } else {
      place_pin -pin_name $pin -layer $layer_name -location [list 0 $track] \
        -pin_size [list $length $width] -force_to_die_boundary
    }
    incr index
  }
}

proc group_bits {patterns} {
  set bits {}
  foreach pattern $patterns {
    lappend bits {*}[port_bits $pattern]
  }
  return $bits
}

# TRAVERSAL PORTS
# South edge, port 0 to 3 from west to east, with the clock and core reset in
# a gap at the channel. Requests and events climb over the south banks on M7
# to the band. Returns leave the strip's registers on M5 and M7.
set gap 3.0
set port_width [expr {($die_width - $gap) / 4.0}]
foreach port {0 1 2 3} {
  set from [expr {$port * $port_width + ($port >= 2 ? $gap : 0)}]
  set to [expr {$from + $port_width}]
  set inputs [group_bits [list tp${port}_req_valid tp${port}_req_ready "tp${port}_req_data*" \
    tp${port}_evt_valid tp${port}_evt_ready "tp${port}_evt_data*"]]
  set returns [group_bits [list tp${port}_ret_valid tp${port}_ret_hit "tp${port}_ret_tag*" \
    "tp${port}_ret_data*"]]
  set split [expr {$from + ($to - $from) * [llength $inputs] / double([llength $inputs] + [llength $returns])}]
  place_edge_pins south $inputs [expr {$from + 0.5}] $split {M7}
  place_edge_pins south $returns $split [expr {$to - 0.5}] {M5 M7}
}

# CLOCK AND CORE RESET
# The clock enters at the middle of the south edge, below the trunk's channel.
place_edge_pins south {clk rst_n} [expr {$middle - 1.0}] [expr {$middle + 1.0}] {M7}

# L2 READ MASTER
# North edge on M7, over the north banks to the link registers in the band.
# The handshake, ID and response pins take the channel's mouth, the straight
# way down to the link, since l2_arready reaches the AR register's load enable
# within the cycle. Address and read data spread either side.
set l2_control [group_bits {l2_rst_n l2_arvalid l2_arready "l2_arid*" "l2_arlen*" "l2_arsize*" \
  "l2_arburst*" l2_rvalid l2_rready "l2_rid*" "l2_rresp*" l2_rlast}]
place_north_pins $l2_control [expr {$middle - 5.0}] [expr {$middle + 5.0}] {M7}

set l2_wide [group_bits {"l2_araddr*" "l2_rdata*"}]
set half [expr {[llength $l2_wide] / 2}]
place_north_pins [lrange $l2_wide 0 [expr {$half - 1}]] 2.0 [expr {$middle - 6.0}] {M7}
place_north_pins [lrange $l2_wide $half end] [expr {$middle + 6.0}] [expr {$die_width - 2.0}] {M7}

# REGISTER, SCAN AND BIST PINS
# West edge, within the band's height.
set strip $::env(TPF_STRIP)
set bank_height [expr {[[[ord::get_db] findMaster tpf_bank] getHeight] / double($dbu)}]
set band_y0 [expr {$strip + $bank_height}]
set band_y1 [expr {$band_y0 + $::env(TPF_BAND)}]
set west [group_bits {reg_clk reg_rst_n reg_req reg_ack reg_we "reg_addr*" "reg_wdata*" "reg_rdata*" \
  mbist_mode bist_done bist_fail test_mode scan_en "scan_in*" "scan_out*"}]
place_edge_pins west $west [expr {$band_y0 + 2.0}] [expr {$band_y1 - 2.0}] {M4 M6}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins left unplaced: [lrange $unplaced 0 19]"
}

source $::env(PROJECT_DIR)/flow/tpf/returns.tcl
