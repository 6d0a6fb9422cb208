set period 40.0
set port_share 0.40

# CLOCKS
create_clock -name clk -period $period [get_ports clk]
create_clock -name pclk -period $period [get_ports pclk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Scan shift: every scan flop takes its scan input and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: the reset synchronizers are bypassed, so resets come straight from the ports.
set_case_analysis 1 [get_ports test_mode]

# GRADE
source build/grade/grade.sdc

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {afe_gain[*] afe_offset[*]}]

# PORT BUDGETS
# Chain 8 and the APB ports belong to pclk; every other port counts from clk.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]
set budget [expr {$port_share * $period}]

set apb_inputs [get_ports {presetn scan_in[8] apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_outputs [get_ports {scan_out[8] apb_rdata[*] apb_ready apb_slverr}]
set core_inputs [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] afe_sample[*] fmt_ready}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] afe_gain[*] afe_offset[*] fmt_data[*] fmt_lane[*] fmt_valid}]

set_input_delay {*}$core_outside -max $budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_input_delay {*}$apb_outside -max $budget $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max $budget $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# CLOCK CROSSINGS
# The tester runs both clocks from separate pins, so functional crossings stay bounded as in the functional mode. Shift
# paths themselves never cross, because chain 8 holds all the pclk registers.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $period
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge and read data return the same way.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $period
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# SYNCHRONIZER INPUTS
# With the reset synchronizers bypassed, each reset port also reaches the other clock's synchronizer of the reset
# indication, at its first flop's data input. The scan mux holds that input off in this mode, so its checks are
# disabled. Left in, the crossing's bound would end there, and the timing model cannot state a bound without
# clock latency.
set_disable_timing -from CLK -to D [get_cells {u_bridge.u_apb_sync.first_stage$_DFF_PP0_ u_apb.u_core_sync.first_stage$_DFF_PP0_}]
