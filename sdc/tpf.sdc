# MODE
# Without SIGNOFF_MODE this gives the implementation mode: func clocks with
# scan_en and mbist_mode left free, so that the flow also repairs hold on the
# shift paths and the MBIST paths. test_mode is held low there, since at the
# functional clock the reset synchronisers' test bypass made the reset pins a
# path into every register (515 ps over in the first placement of run 005),
# which shift, at ten times the period, never sees.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func mbist shift}} {
  error "tpf.sdc: unknown mode $mode"
}

# CLOCKS
set core_period 1000                            ;# ps, as the kit's Liberty
set register_period 5000
if {$mode eq "shift"} {
  set core_period 10000
  set register_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The counter SRAMs have only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# TEST CONTROLS
# Outside scan the integrator holds test_mode and scan_en low.
if {$mode eq "flow"} {
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode in {func mbist}} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Shift and capture both run on the test clocks with the clock gates open and
# the reset synchronisers bypassed.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
}

# The march runs only with mbist_mode high, and the functional modes hold it low.
if {$mode eq "mbist"} {
  set_case_analysis 1 [get_ports mbist_mode]
}
if {$mode in {func shift}} {
  set_case_analysis 0 [get_ports mbist_mode]
}

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT GROUPS
set traversal_inputs [get_ports {tp*_req_valid tp*_req_data* tp*_evt_valid tp*_evt_data*}]
set traversal_outputs [get_ports {tp*_req_ready tp*_evt_ready tp*_ret_*}]
set l2_inputs [get_ports {l2_arready l2_rvalid l2_rid* l2_rdata* l2_rresp* l2_rlast l2_rst_n}]
set l2_outputs [get_ports {l2_arvalid l2_arid* l2_araddr* l2_arlen* l2_arsize* l2_arburst* l2_rready}]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]

# Scan chain 26 is the reg_clk chain, the others run on clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 26} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_test_inputs [get_ports [concat {mbist_mode test_mode scan_en} $core_scan_in]]
set core_test_outputs [get_ports [concat {bist_done bist_fail} $core_scan_out]]
set register_test_inputs [get_ports {scan_in[26]}]
set register_test_outputs [get_ports {scan_out[26]}]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers. Shift gives every
# port half of the test clock's cycle.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

proc budget {reference ports direction max} {
  set_${direction}_delay {*}$reference -max $max $ports
  set_${direction}_delay {*}$reference -min 0 $ports
}

if {$mode eq "shift"} {
  set core_half [expr {$core_period / 2}]
  set register_half [expr {$register_period / 2}]
  budget $core [concat $traversal_inputs $l2_inputs $core_test_inputs [get_ports rst_n]] input $core_half
  budget $core [concat $traversal_outputs $l2_outputs $core_test_outputs] output $core_half
  budget $register [concat $register_inputs $register_test_inputs [get_ports reg_rst_n]] input $register_half
  budget $register [concat $register_outputs $register_test_outputs] output $register_half

  # scan_en also selects the reg_clk chain.
  set_input_delay {*}$register -max $register_half [get_ports scan_en] -add_delay
  set_input_delay {*}$register -min 0 [get_ports scan_en] -add_delay
} else {
  # traversal ports
  budget $core $traversal_inputs input 400
  budget $core $traversal_outputs output 400

  # L2 read master and its reset
  budget $core $l2_inputs input 550
  budget $core $l2_outputs output 550

  # register port
  budget $register $register_inputs input 2000
  budget $register $register_outputs output 2000

  # test and BIST pins, half the core cycle
  budget $core $core_test_inputs input 500
  budget $core $core_test_outputs output 500
  budget $register $register_test_inputs input 500
  budget $register $register_test_outputs output 500
  set_input_delay {*}$register -max 500 [get_ports scan_en] -add_delay
  set_input_delay {*}$register -min 0 [get_ports scan_en] -add_delay
}

# With scan_en held low, a scan input reaches only SI pins that their flops do
# not select, here and in the banks, whose views check scan_in against clk
# whatever scan_en is. Shift times these paths at its own period, and hold
# stays timed here as for any clocked port. make scan-entry proves the
# structure on both final netlists.
if {$mode in {func mbist}} {
  set_false_path -setup -from [get_ports scan_in*]
}

# The flow times the test controls at the functional clock only so that hold
# on the shift paths is repaired. Shift gives them half of the test cycle, so
# here they keep the whole cycle rather than the test pins' budget.
if {$mode eq "flow"} {
  set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$register -max 0 [get_ports scan_en] -add_delay
}

# Setup from scan_en is a shift-mode path at 10 ns. Timed at 1 ns it made the
# repair after the tree buffer scan_en's 20,000 loads for a cycle that shift
# never has (run 007), so the implementation mode keeps only its hold.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
}

# The core and register resets get the test pins' budget. In func and mbist
# it only starts the bound below, and in the flow and in shift it also times
# the test bypass into every register.
if {$mode ne "shift"} {
  budget $core [get_ports rst_n] input 500
  budget $register [get_ports reg_rst_n] input 500
}

# RESETS
# rst_n, l2_rst_n and reg_rst_n clear both stages of their synchronisers at
# once, so each assertion reaches its registers through the stages' clear arcs
# at the next edge, timed from the pin's budget like any input. The release is
# asynchronous as well and the two stages resolve it, so recovery at the stages
# is bounded only to keep the pin-to-stage wire short, and removal means
# nothing for an asynchronous edge. The bound counts from the pin's budget on
# the mean clock arrival to the stages' own clock, so it keeps the clock latency
# on both sides. In shift the tester drives the resets on its clock through the
# bypass, so they stay ordinary inputs there.
set reset_pins [get_ports {rst_n l2_rst_n reg_rst_n}]
set reset_stages [get_pins {u_core_reset_sync/*/RESETN u_l2_reset_sync/*/RESETN u_reg_reset_sync/*/RESETN}]
if {$mode ne "shift"} {
  # recovery bound, removal untimed
  set_max_delay 1000 -from $reset_pins -to $reset_stages
  set_false_path -hold -from $reset_pins -to $reset_stages
}

# In test mode the bypass takes each reset around its stages, whose outputs
# then reach no register, so shift times neither recovery nor removal there.
if {$mode eq "shift"} {
  set_false_path -from $reset_pins -to $reset_stages
}

# mbist_mode is asynchronous and enters a two-flop synchroniser, and the
# sign-off modes hold it by case analysis. In the implementation mode hold
# into the first stage means nothing, and its repair stayed at -99 to -61 ps
# through thousands of passes of the tree stage's hold repair (run 016).
if {$mode eq "flow"} {
  set_false_path -hold -from [get_ports mbist_mode] -to [get_pins u_mode/u_mbist_sync/meta*/D]
}

# REGISTER PORT CROSSING
# reg_clk to clk: the request enters a two-flop synchroniser, and the held
# write, address and data are sampled only after the synchronised request, so
# they are stable for two core cycles at least. The bound is one core cycle.
set request_launch [get_pins {u_regport/u_reg/core_req*/CLK u_regport/u_reg/held_*/CLK}]
set request_capture [get_pins {u_regport/u_file/u_req_sync/meta*/D u_regport/u_file/we_q*/D u_regport/u_file/addr_q*/D u_regport/u_file/wdata_q*/D}]
# one core cycle, hold untimed
set_max_delay 1000 -ignore_clock_latency -from $request_launch -to $request_capture
set_false_path -hold -from $request_launch -to $request_capture

# clk to reg_clk: the acknowledge enters a two-flop synchroniser, and the read
# data held under it is loaded only after the synchronised acknowledge.
set acknowledge_launch [get_pins {u_regport/u_file/core_ack*/CLK u_regport/u_file/held_rdata*/CLK}]
set acknowledge_capture [get_pins {u_regport/u_reg/u_ack_sync/meta*/D u_regport/u_reg/reg_rdata*/D}]
# one core cycle, hold untimed
set_max_delay 1000 -ignore_clock_latency -from $acknowledge_launch -to $acknowledge_capture
set_false_path -hold -from $acknowledge_launch -to $acknowledge_capture

# clk to reg_clk: the flag that the core has left reset enters a two-flop
# synchroniser of its own and is read by nothing else on reg_clk.
set intact_launch [get_pins u_regport/u_file/core_intact*/CLK]
set intact_capture [get_pins u_regport/u_reg/u_intact_sync/meta*/D]
# one core cycle, hold untimed
set_max_delay 1000 -ignore_clock_latency -from $intact_launch -to $intact_capture
set_false_path -hold -from $intact_launch -to $intact_capture
