# MODE
# func and shift are the sign-off modes. The flow runs in neither, so that
# scan_en stays free and the shift paths get hold repair too.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "atc_slice.sdc: unknown mode $mode"
}

# CLOCK
# clk is the output of this slice's root clock gate in the top.
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 909
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROL
# Functional mode holds scan shift off.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# Shift mode opens every clock gate.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
# Every input is driven by a top repeater at the spine's edge, and every output
# sees that repeater through at most 60 um of top wire.
set data_inputs [get_ports -filter "direction == input" {rst_n scan_en scan_in[*] lkp_* tx_rsp_* rx_rsp_* miss_* fill_* inv_* scrub_*}]
set outputs [get_ports -filter "direction == output" *]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
# The timing views are written with the clock port undriven, because the model
# would count that driver into every arc and the top drives the pin itself.
# They take the slew that the root clock gate gives at the pin instead (the
# ninth build's top at SS, TT and FF), since an ideal edge made the first
# clock buffer 13 ps faster at SS than in flat timing.
if {![info exists ::atc_abstract]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
} else {
  set_input_transition [dict get {slow 47 typical 30 fast 22} $::env(ATC_VIEW_CORNER)] [get_ports clk]
}
set_load 10 $outputs

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The fakeram macros have a typical view only, so they get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# PORT BUDGETS
# The top keeps 360 ps of every boundary path, the share that the engines'
# ports get at the top. Shift mode gives half the period, as the top does.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$mode eq "shift"} {
  set budget [expr {$clk_period / 2.0}]
} else {
  set budget 360
}
# In the flow, scan_en and the scan inputs get no setup budget, since their
# setup is shift mode's, at 10 ns; only their hold is repaired.
if {$mode eq "flow"} {
  set scan_inputs [get_ports {scan_en scan_in[*]}]
  set_input_delay {*}$outside -max $budget [get_ports -filter "direction == input" {rst_n lkp_* tx_rsp_* rx_rsp_* miss_* fill_* inv_* scrub_*}]
  set_input_delay {*}$outside -max 0 $scan_inputs
} else {
  set_input_delay {*}$outside -max $budget $data_inputs
}
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
