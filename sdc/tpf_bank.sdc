# MODE
# Without SIGNOFF_MODE this gives the implementation mode, func timing with
# test_mode and scan_en left free, so that the flow also repairs hold on the
# shift paths.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func mbist shift}} {
  error "tpf_bank.sdc: unknown mode $mode"
}

# CLOCK
set period 1000                                 ;# ps, as the kit's Liberty
if {$mode eq "shift"} {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The line SRAMs have only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# TEST CONTROLS
# Outside scan the top holds test_mode and scan_en low.
if {$mode in {func mbist}} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Shift and capture both run on the test clock with the clock gates open.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
}

# PORT ELECTRICALS
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
# The timing views are written with no driver on the clock port: the model
# writer counts that driver into every arc (about 25 ps), and at the top the
# clock tree drives the port.
set driven [all_inputs]
if {[info exists ::TPF_VIEWS]} {
  set driven $inputs
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $driven
set_load 4 $outputs

# PORT BUDGETS
# Every bank port meets a register of the top within a few gates, and the top
# keeps 600 ps of the cycle for its side. Shift gives each side half the cycle.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget 600
if {$mode eq "shift"} {
  set budget [expr {$period / 2}]
}
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# The implementation mode times scan_en at the functional clock only so that
# hold on the shift paths is repaired. Shift gives it half of the test cycle,
# so here it keeps the whole cycle rather than the functional budget.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
}
