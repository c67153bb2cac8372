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
  error "atc_top.sdc: unknown mode $mode"
}

proc atc_inputs {patterns} {
  return [get_ports -filter "direction == input" $patterns]
}
proc atc_outputs {patterns} {
  return [get_ports -filter "direction == output" $patterns]
}

# CLOCKS
if {$mode eq "shift"} {
  set clk_period 10000
  set cfg_period 10000
} else {
  set clk_period 909
  set cfg_period 5000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# Functional mode holds scan shift and the reset bypass off.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
# Shift mode opens every clock gate and takes both resets straight from their pins.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}
# The tester holds both resets inactive while it shifts. Left free, rst_n
# reaches the gated ready and valid outputs through the reset bypass, a port
# to port path that cannot meet two half-period budgets.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports {rst_n cfg_rst_n}]
}
# The flow holds the reset bypass off. Left free, it joins test_mode's input
# budget to the output budgets of the gated ready and valid outputs, paths
# that neither mode has, and repair spends itself on them.
if {$mode eq "flow"} {
  set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# In shift mode every port carries the tester's 10 fF.
if {$mode eq "shift"} {
  set_load 10 [all_outputs]
} else {
  set_load 5 [atc_outputs {tx_* rx_* dma_out_*}]
  set_load 10 [atc_outputs {miss_* fill_* cfg_* scan_out[*]}]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The fakeram macros have a typical view only, so they get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
# A slice's timing view carries only its longest path from the clock to each
# output, which hold analysis then takes as the earliest too. On the ninth
# build that read hold on slice outputs 13 ps better than flat timing at FF,
# so the view's arcs get the macros' early derate. Flat timing reads the
# slice as cells and has no such view.
if {[llength [get_lib_cells -quiet */atc_slice]] > 0} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */atc_slice]
}

# PORT GROUPS
# Chain 4 is the cfg_clk chain, every other chain runs on clk.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 21} {incr chain} {
  if {$chain != 4} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
  }
}
set clk_test_inputs [concat rst_n scan_en test_mode $clk_scan_in]
set cfg_test_inputs {cfg_rst_n scan_in[4]}
set cfg_data_inputs {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}
set cfg_data_outputs {cfg_ack cfg_rdata[*]}

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers, which the
# sourced procedure finds once the tree is built.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

if {$mode eq "shift"} {
  set clk_inputs [atc_inputs [concat tx_req_* rx_req_* miss_* fill_* dma_in_* $clk_test_inputs]]
  set clk_outputs [atc_outputs [concat tx_* rx_* miss_* fill_* dma_out_* $clk_scan_out]]
  set cfg_inputs [atc_inputs [concat $cfg_data_inputs $cfg_test_inputs]]
  set cfg_outputs [atc_outputs [concat $cfg_data_outputs scan_out\[4\]]]
  set_input_delay {*}$clk_outside -max [expr {$clk_period / 2.0}] $clk_inputs
  set_input_delay {*}$clk_outside -min 0 $clk_inputs
  set_output_delay {*}$clk_outside -max [expr {$clk_period / 2.0}] $clk_outputs
  set_output_delay {*}$clk_outside -min 0 $clk_outputs
  set_input_delay {*}$cfg_outside -max [expr {$cfg_period / 2.0}] $cfg_inputs
  set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
  set_output_delay {*}$cfg_outside -max [expr {$cfg_period / 2.0}] $cfg_outputs
  set_output_delay {*}$cfg_outside -min 0 $cfg_outputs
} else {
  # Requests and responses, north
  set_input_delay {*}$clk_outside -max 360 [atc_inputs {tx_req_* rx_req_*}]
  set_input_delay {*}$clk_outside -min 0 [atc_inputs {tx_req_* rx_req_*}]
  set_output_delay {*}$clk_outside -max 360 [atc_outputs {tx_* rx_*}]
  set_output_delay {*}$clk_outside -min 0 [atc_outputs {tx_* rx_*}]

  # Walks and fills, south
  set_input_delay {*}$clk_outside -max 450 [atc_inputs {miss_* fill_*}]
  set_input_delay {*}$clk_outside -min 0 [atc_inputs {miss_* fill_*}]
  set_output_delay {*}$clk_outside -max 450 [atc_outputs {miss_* fill_*}]
  set_output_delay {*}$clk_outside -min 0 [atc_outputs {miss_* fill_*}]

  # DMA write-data bus, west in and east out
  set_input_delay {*}$clk_outside -max 450 [atc_inputs dma_in_*]
  set_input_delay {*}$clk_outside -min 0 [atc_inputs dma_in_*]
  set_output_delay {*}$clk_outside -max 450 [atc_outputs dma_out_*]
  set_output_delay {*}$clk_outside -min 0 [atc_outputs dma_out_*]

  # Register port, south
  set_input_delay {*}$cfg_outside -max 2000 [atc_inputs $cfg_data_inputs]
  set_input_delay {*}$cfg_outside -min 0 [atc_inputs $cfg_data_inputs]
  set_output_delay {*}$cfg_outside -max 2000 [atc_outputs $cfg_data_outputs]
  set_output_delay {*}$cfg_outside -min 0 [atc_outputs $cfg_data_outputs]

  # Resets and test, half a period. In the flow, scan_en and the scan inputs
  # get no setup budget, since their setup is shift mode's, at 10 ns; at the
  # flow's period any budget is arbitrary, and only their hold is repaired.
  set test_budget [expr {$clk_period / 2.0}]
  if {$mode eq "flow"} {
    set_input_delay {*}$clk_outside -max $test_budget [atc_inputs {rst_n test_mode}]
    set_input_delay {*}$clk_outside -max 0 [atc_inputs [concat scan_en $clk_scan_in]]
    # Flow only: scan_en and the scan inputs are held by case analysis or
    # timed at 10 ns in both sign-off modes, so their setup at the flow's
    # period is no path of either mode. Left in, the scan_en tree to the
    # early root and cfg_clk gates showed -900 ps after the first top tree.
    set_false_path -setup -from [atc_inputs [concat scan_en $clk_scan_in {scan_in[4]}]]
  } else {
    set_input_delay {*}$clk_outside -max $test_budget [atc_inputs $clk_test_inputs]
  }
  set_input_delay {*}$clk_outside -min 0 [atc_inputs $clk_test_inputs]
  set_output_delay {*}$clk_outside -max [expr {$clk_period / 2.0}] [atc_outputs $clk_scan_out]
  set_output_delay {*}$clk_outside -min 0 [atc_outputs $clk_scan_out]
  set_input_delay {*}$cfg_outside -max [expr {$cfg_period / 2.0}] [atc_inputs $cfg_test_inputs]
  set_input_delay {*}$cfg_outside -min 0 [atc_inputs $cfg_test_inputs]
  set_output_delay {*}$cfg_outside -max [expr {$cfg_period / 2.0}] [atc_outputs scan_out\[4\]]
  set_output_delay {*}$cfg_outside -min 0 [atc_outputs scan_out\[4\]]
}

# CLOCK CROSSINGS
# The register port meets the clk domain only through two-flop synchronizers,
# and its address and data stay stable while a request is pending.
# Requests and data from cfg_clk to clk arrive within one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Acknowledges and read data from clk to cfg_clk arrive within one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# No hold check from cfg_clk to clk, because the synchronizer may take either edge.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# No hold check from clk to cfg_clk, for the same reason.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
