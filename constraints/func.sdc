source /opt/signoff/sdc.tcl

# The flow reads a copy of this file from its results folder.
if {[info exists ::env(PROJECT_DIR)]} {
  source $::env(PROJECT_DIR)/constraints/matching.tcl
} else {
  source [file join [file dirname [info script]] matching.tcl]
}

# PERIOD AND BUDGETS
# One file serves both speed grades. The clk period in ps comes from the Tcl or
# environment variable CLK_PERIOD_PS: 909 for the 1.1 GHz part, 833 for the
# 1.2 GHz grade. Every reader names it (the sign-off configurations as a mode
# variable, the flow and the Makefile's scripts in the environment), so a
# missing period stops here rather than taking either grade by default.
if {[info exists ::CLK_PERIOD_PS]} {
  set clk_period $::CLK_PERIOD_PS
} elseif {[info exists ::env(CLK_PERIOD_PS)]} {
  set clk_period $::env(CLK_PERIOD_PS)
} else {
  error "func.sdc: set CLK_PERIOD_PS to the clk period in ps (909 or 833)"
}
if {![string is integer -strict $clk_period] || $clk_period < 500 || $clk_period > 1000} {
  error "func.sdc: CLK_PERIOD_PS = $clk_period, where 909 or 833 ps was expected"
}
# The engines and the filter run on clk too, so the west and east budgets keep
# their share of the period, rounded up to the ps: 39.6% (360 ps at 909, 330 at
# 833) and 45.1% (410 and 376). The reset input takes half the period and the
# scan ports a quarter, as the specification's interface section gives.
set west_budget [expr {int(ceil(0.396 * $clk_period))}]
set east_budget [expr {int(ceil(0.451 * $clk_period))}]
set reset_budget [expr {int(ceil(0.5 * $clk_period))}]
set scan_budget [expr {int(ceil(0.25 * $clk_period))}]

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional mode holds the scan enable and the test mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]
set_load 15 [get_ports dbf_*]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memories have a typical view only, so their delays are derated by 10%.
set memories [matching get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# CLK: WEST INTERFACE
set clk_outside [at_mean_arrival clk]
set west_inputs [matching get_ports rec_* -filter "direction == input"]
set west_outputs [matching get_ports rec_* -filter "direction == output"]
set_input_delay {*}$clk_outside -max $west_budget $west_inputs
set_input_delay {*}$clk_outside -min 0 $west_inputs
set_output_delay {*}$clk_outside -max $west_budget $west_outputs
set_output_delay {*}$clk_outside -min 0 $west_outputs

# CLK: EAST INTERFACE
set east_inputs [matching get_ports dbf_* -filter "direction == input"]
set east_outputs [matching get_ports dbf_* -filter "direction == output"]
set_input_delay {*}$clk_outside -max $east_budget $east_inputs
set_input_delay {*}$clk_outside -min 0 $east_inputs
set_output_delay {*}$clk_outside -max $east_budget $east_outputs
set_output_delay {*}$clk_outside -min 0 $east_outputs

# CLK: RESET
set_input_delay {*}$clk_outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]

# rst_n is asserted asynchronously and released through u_clk_reset, so it keeps
# only a bound of one clk period into that synchronizer and no hold check.
set clk_reset_pins [matching get_pins u_clk_reset/*/RESETN]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to $clk_reset_pins
set_false_path -hold -from [get_ports rst_n] -to $clk_reset_pins

# HCLK: AHB AND INTERRUPT
set hclk_outside [at_mean_arrival hclk]
set ahb_inputs [matching get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata*}]
set ahb_outputs [matching get_ports {hreadyout hresp hrdata* irq}]
set_input_delay {*}$hclk_outside -max 1250 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 1250 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# HCLK: RESET
set_input_delay {*}$hclk_outside -max 1250 [get_ports hresetn]
set_input_delay {*}$hclk_outside -min 0 [get_ports hresetn]

# hresetn is asserted asynchronously and released through u_hclk_reset, so it keeps
# only a bound of one hclk period into that synchronizer and no hold check.
set hclk_reset_pins [matching get_pins u_hclk_reset/*/RESETN]
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn] -to $hclk_reset_pins
set_false_path -hold -from [get_ports hresetn] -to $hclk_reset_pins

# TEST PORTS
# Chain 0 shifts on hclk and chains 1 to 7 on clk, each port budgeted at a quarter
# of its clock period. The scan enable reaches both domains.
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_outside -max $scan_budget [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_input_delay {*}$clk_outside -min 0 [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_output_delay {*}$clk_outside -max $scan_budget $core_scan_out
set_output_delay {*}$clk_outside -min 0 $core_scan_out
set_input_delay {*}$hclk_outside -max 625 -add_delay [get_ports scan_en]
set_input_delay {*}$hclk_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$hclk_outside -max 625 [get_ports {scan_in[0]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$hclk_outside -max 625 [get_ports {scan_out[0]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[0]}]

# CROSSINGS
# Each crossing between clk and hclk is bounded by one period of its
# destination clock. Hold does not apply, because the source is stable when it
# is sampled.

# Into clk, the request synchronizer's first stage and the core registers that
# take the held request once the synchronized request has arrived
set into_clk [matching get_cells {u_cdc/u_request_sync/stage1* u_cdc/config_core* u_cdc/region_done* u_cdc/rsp_data*}]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to $into_clk
set_false_path -hold -from [get_clocks hclk] -to $into_clk

# Into hclk, the first stages of the acknowledge, interrupt and core reset
# synchronizers, and the AHB read data that takes the held response once the
# synchronized acknowledge has arrived
set into_hclk [matching get_cells {u_cdc/u_acknowledge_sync/stage1* u_cdc/u_irq_sync/stage1* u_cdc/u_core_reset_sync/stage1* u_regs/hrdata*}]
set_max_delay 2500 -ignore_clock_latency -from [get_clocks clk] -to $into_hclk
set_false_path -hold -from [get_clocks clk] -to $into_hclk
