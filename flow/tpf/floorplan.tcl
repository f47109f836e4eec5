set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# MACROS BY QUERY
set banks {}
set counter_srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    tpf_bank { lappend banks [$inst getName] }
    fakeram7_256x32 { lappend counter_srams [$inst getName] }
  }
}
set banks [lsort -dictionary $banks]
set counter_srams [lsort -dictionary $counter_srams]
if {$banks ne {u_bank0 u_bank1 u_bank2 u_bank3}} {
  error "expected u_bank0 to u_bank3, found $banks"
}
if {[llength $counter_srams] != 4} {
  error "expected four fakeram7_256x32, found [llength $counter_srams]"
}

# DIE
# Two bank columns with a plain channel between them, and from south to north
# the I/O strip, the south banks, the central band and the north banks.
set bank_master [$db findMaster tpf_bank]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set channel $::env(TPF_CHANNEL)
set strip $::env(TPF_STRIP)
set band $::env(TPF_BAND)
set die_width [expr {2 * $bank_width + $channel}]
set die_height [expr {$strip + 2 * $bank_height + $band}]
puts "tpf die [format %.3f $die_width] x [format %.3f $die_height] um, band $band um, bank [format %.3f $bank_width] x [format %.3f $bank_height] um"

# A micron of slack, since placement may shift a mirrored bank beyond the
# outline to reach the tracks.
initialize_floorplan -die_area [list 0 0 [expr {$die_width + 1.0}] [expr {$die_height + 1.0}]] \
  -core_area [list 0 0 [expr {$die_width + 1.0}] [expr {$die_height + 1.0}]] -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# BANKS
# Every bank faces its pin edge into the band. The south banks keep their SRAM
# rows on the die's south edge and the north banks on its north edge, and the
# east banks are mirrored so that their return pins meet at the channel.
set east_x [expr {$bank_width + $channel}]
set south_y $strip
set north_y [expr {$strip + $bank_height + $band}]
foreach name $banks x [list 0 $east_x 0 $east_x] y [list $south_y $south_y $north_y $north_y] \
    orientation {R0 MY MX R180} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# Placement moves a mirrored bank by a few nm to put its pins on the top's
# tracks. The die then closes on the banks as placed.
set die_x1 0
set die_y1 0
foreach name $banks {
  set box [[$block findInst $name] getBBox]
  set die_x1 [expr {max($die_x1, [$box xMax])}]
  set die_y1 [expr {max($die_y1, [$box yMax])}]
}
set die_width [microns $die_x1]
set die_height [microns $die_y1]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
puts "tpf die [format %.3f $die_width] x [format %.3f $die_height] um as placed"

# COUNTER SRAMS
# Two back-to-back pairs in the band, west and east of the crossbar at the
# centre, each with its pins facing out into its own counter pipelines. A pair
# sits at the band's middle so that wiring can pass above and below it.
set sram_master [$db findMaster fakeram7_256x32]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set site_width 0.054
set row_height 0.27
set band_y0 [expr {$strip + $bank_height}]
set sram_y [expr {round(($band_y0 + ($band - $sram_height) / 2.0) / $row_height) * $row_height}]
set pairs [list [expr {$die_width * 0.25}] [expr {$die_width * 0.75}]]
foreach name $counter_srams index {0 1 2 3} {
  set centre [lindex $pairs [expr {$index / 2}]]
  if {$index % 2 == 0} {
    set x [expr {$centre - $sram_width}]
    set orientation R0
  } else {
    set x $centre
    set orientation MY
  }
  set x [expr {round($x / $site_width) * $site_width}]
  place_macro -macro_name $name -location [list $x $sram_y] -orientation $orientation
}
