# The tree builder would give the SRAMs a macro tree of their own, far ahead
# of the registers. They are taken off the clock here and put back on the
# register tree afterwards.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend ::sram_clock_pins $iterm
    $iterm disconnect
  }
}

source $::env(PROJECT_DIR)/scripts/scan_port_buffers.tcl
