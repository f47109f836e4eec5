foreach library $::env(ESTIMATE_LIBS) {
  read_liberty $library
}
read_db $::env(ESTIMATE_ODB)
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source $::env(ESTIMATE_RC)

# For development only: these stand in for the extracted parasitics until the
# level is routed.
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
