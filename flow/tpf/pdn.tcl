# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps serve the top's own cells in the band, the channel
# and the strip, and stop at the banks. M7 straps run over everything and pick
# up each bank's M6 supply pins. M8 and M9 form the mesh under the bumps, so
# that every bump pad lies over a strap of its own net.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M8 and M9 carry no signals, so they are filled to the deck's largest
# width, 2 um, at 1.125 um spacing. On run 015's routed top the drop was
# 4.39% (VSS) with 1.6 um straps every 25 um; widening those to the metal of
# this mesh and the M7 straps to 1.2 um gave 2.40% (a trial on the same
# layout), and run 016 gave 1.85%. The deck allows M7 at most 640 nm wide
# (M7.W.2, 56 markers in run 016), so the M7 metal comes as twice as many
# straps of 0.544 um. M7 loses a quarter of its tracks to the straps, and it
# was half used over the south banks.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the deck's cut spacing above M6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# BANKS
define_pdn_grid -name bank -voltage_domains CORE -macro -cells tpf_bank \
  -orient {R0 MY MX R180}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

# COUNTER SRAMS
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x32 \
  -orient {R0 MY MX R180} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
