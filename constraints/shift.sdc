source /opt/signoff/sdc.tcl

# The flow reads a copy of this file from its results folder.
if {[info exists ::env(PROJECT_DIR)]} {
  source $::env(PROJECT_DIR)/constraints/matching.tcl
} else {
  source [file join [file dirname [info script]] matching.tcl]
}

# CLOCKS
# Both clocks shift at 100 MHz from their own pins.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# The logic does not read the test mode, so it is held high. The scan enable
# is left free: OpenSTA times no path from a port held by case analysis, and
# an ICG whose SE is held at 1 passes no clock edge.
set_case_analysis 1 [get_ports test_mode]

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

# CLK: WEST, EAST AND RESET
# Every port is budgeted at a quarter of the shift period.
set clk_outside [at_mean_arrival clk]
set core_inputs [matching get_ports {rec_* dbf_* rst_n} -filter "direction == input"]
set core_outputs [matching get_ports {rec_* dbf_*} -filter "direction == output"]
set_input_delay {*}$clk_outside -max 2500 $core_inputs
set_input_delay {*}$clk_outside -min 0 $core_inputs
set_output_delay {*}$clk_outside -max 2500 $core_outputs
set_output_delay {*}$clk_outside -min 0 $core_outputs

# rst_n is asserted asynchronously and released through u_clk_reset, so it keeps
# only a bound of one clk period into that synchronizer and no hold check.
set clk_reset_pins [matching get_pins u_clk_reset/*/RESETN]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to $clk_reset_pins
set_false_path -hold -from [get_ports rst_n] -to $clk_reset_pins

# HCLK: AHB, INTERRUPT AND RESET
set hclk_outside [at_mean_arrival hclk]
set ahb_inputs [matching get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata* hresetn}]
set ahb_outputs [matching get_ports {hreadyout hresp hrdata* irq}]
set_input_delay {*}$hclk_outside -max 2500 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 2500 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# hresetn is asserted asynchronously and released through u_hclk_reset, so it keeps
# only a bound of one hclk period into that synchronizer and no hold check.
set hclk_reset_pins [matching get_pins u_hclk_reset/*/RESETN]
set_max_delay 10000 -ignore_clock_latency -from [get_ports hresetn] -to $hclk_reset_pins
set_false_path -hold -from [get_ports hresetn] -to $hclk_reset_pins

# TEST PORTS
# Chain 0 shifts on hclk and chains 1 to 7 on clk. The scan enable is timed
# against clk alone, so its paths to the SE pins of hclk flops and to the
# test enables of hclk gates are clk to hclk paths with setup and hold.
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_outside -max 2500 [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_input_delay {*}$clk_outside -min 0 [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_output_delay {*}$clk_outside -max 2500 $core_scan_out
set_output_delay {*}$clk_outside -min 0 $core_scan_out
set_input_delay {*}$hclk_outside -max 2500 [get_ports {scan_in[0]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$hclk_outside -max 2500 [get_ports {scan_out[0]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[0]}]

# CROSSINGS
# Each crossing between clk and hclk is bounded by one period of its
# destination clock. Hold does not apply, because the source is stable when it
# is sampled.

# Into clk, the request synchronizer's first stage and the core registers that
# take the held request once the synchronized request has arrived
set into_clk [matching get_cells {u_cdc/u_request_sync/stage1* u_cdc/config_core* u_cdc/region_done* u_cdc/rsp_data*}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to $into_clk
set_false_path -hold -from [get_clocks hclk] -to $into_clk

# Into hclk, the first stages of the acknowledge, interrupt and core reset
# synchronizers, and the AHB read data that takes the held response once the
# synchronized acknowledge has arrived. Only their D pins are named, because
# the scan enable reaches their SE pins from clk and keeps its setup and hold.
set into_hclk [matching get_pins {u_cdc/u_acknowledge_sync/stage1*/D u_cdc/u_irq_sync/stage1*/D u_cdc/u_core_reset_sync/stage1*/D u_regs/hrdata*/D}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to $into_hclk
set_false_path -hold -from [get_clocks clk] -to $into_hclk
