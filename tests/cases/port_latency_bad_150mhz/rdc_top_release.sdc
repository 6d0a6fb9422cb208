# CLOCK
create_clock -name clk -period 7.35 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]

# PORTS
set_input_delay -clock clk 1.0 [get_ports {afe_sample[*] rst_n}]
set_output_delay -clock clk -max 4.78 [get_ports {afe_gain[*] afe_offset[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {afe_gain[*] afe_offset[*]}]
