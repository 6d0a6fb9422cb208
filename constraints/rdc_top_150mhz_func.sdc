source constraints/rdc_150mhz.sdc
set test_share $port_share

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode: scan muxes select the functional data and clock gates take their own enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

# GRADE
source build/grade/grade.sdc

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {afe_gain[*] afe_offset[*]}]

source /opt/signoff/sdc.tcl

# AFE INTERFACE
# The AFE's retiming flops are clocked outside our tree, so these budgets count from the clk pin.
set_input_delay -clock clk -max $afe_budget [get_ports {afe_sample[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {afe_sample[*]}]
set_output_delay -clock clk -max $afe_budget [get_ports {afe_gain[*] afe_offset[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {afe_gain[*] afe_offset[*]}]

# FORMATTER INTERFACE
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max $fmt_budget [get_ports fmt_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports fmt_ready]
set_output_delay {*}$core_outside -max $fmt_budget [get_ports {fmt_data[*] fmt_lane[*] fmt_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {fmt_data[*] fmt_lane[*] fmt_valid}]

# APB INTERFACE
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# TEST PORTS
# Chain 8 threads the pclk registers, so its ends count from pclk.
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max [expr {$test_share * $core_period}] $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set_output_delay {*}$core_outside -max [expr {$test_share * $core_period}] $core_test_outputs
set_output_delay {*}$core_outside -min 0.0 $core_test_outputs
set_input_delay {*}$apb_outside -max [expr {$test_share * $apb_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max [expr {$test_share * $apb_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[8]}]

# RESETS
# rst_n and presetn may be asserted at any time: assertion clears the two flops of the domain's reset synchronizer
# at once, whatever the clock does, and the synchronizer's output clears the domain. Recovery and removal at those
# two flops time the release edge only, so each reset is timed as an ordinary input of its own clock, from the
# mean clock arrival with the default port budget of 40% of the period and with its hold (removal) check kept.
# A release inside that window raises the synchronizer's output on a known edge, the second after the release. A
# release outside it, from an asynchronous source, may leave the first stage metastable; the second stage gives it
# a full period to settle, so the output rises one edge later at most. No other register sees the port.
# The same bound reaches the chip through the hand-off constraints and the block's timing model.
set_input_delay {*}$core_outside -max [expr {$test_share * $core_period}] [get_ports rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$apb_outside -max [expr {$test_share * $apb_period}] [get_ports presetn]
set_input_delay {*}$apb_outside -min 0.0 [get_ports presetn]

# CLOCK CROSSINGS
# The APB bridge passes a toggle request and acknowledge through two-flop synchronizers and holds the words they qualify,
# so a crossing needs only to settle within one core period. Hold is not checked between unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge and read data return the same way.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
