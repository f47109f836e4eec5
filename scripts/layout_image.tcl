# Writes a PNG of a placed or routed database for the README and run records.
# Usage: ODB=... PNG=... openroad -no_splash -exit scripts/layout_image.tcl
read_db $::env(ODB)
gui::show "source [file dirname [info script]]/layout_view.tcl" false
gui::hide
