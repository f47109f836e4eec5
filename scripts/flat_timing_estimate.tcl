# Development only: placement-estimated parasitics of one level, written as
# SPEF in place of the extracted ones. They stand in until the level is routed.
foreach library $::env(ESTIMATE_LIBS) {
  read_liberty $library
}
read_db $::env(ESTIMATE_ODB)
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source $::env(ESTIMATE_RC)
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
