# CUT RESISTANCES
# The kit's technology LEF gives the cuts no resistance, so OpenROAD's
# extraction takes every via as a short. On run 016 that timing gave -161 ps
# of setup at SS in func where sign-off, whose extraction sets the cut
# resistances, gave -248 ps. The cuts take the platform's via resistances
# (setRC.tcl, in kilo-ohms) before any extraction.
proc tpf_cut_resistances {} {
  set file [open $::env(SET_RC_TCL)]
  set cuts [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $file]]
  close $file
  if {![llength $cuts]} {
    error "cut resistances: no via resistance in $::env(SET_RC_TCL)"
  }
  foreach {line layer kilo_ohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilo_ohms * 1000.0}]
  }
  return [expr {[llength $cuts] / 3}]
}
