# The swap replaces the flops that the crossing exceptions name, and would
# leave those exceptions without end points. They are taken out first,
# and the constraints are read again once the scan flops are in.
source $::env(TPF_SDC)
foreach {from to} [list $request_launch $request_capture $acknowledge_launch $acknowledge_capture \
    $intact_launch $intact_capture] {
  unset_path_exceptions -from $from -to $to
  unset_path_exceptions -hold -from $from -to $to
}

source $::env(PROJECT_DIR)/scripts/scan_swap.tcl

source $::env(TPF_SDC)
