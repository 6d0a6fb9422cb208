# Constraints of the bad input for checks/port_latency.tcl.
create_clock -name clk -period 7.35 [get_ports clk]
set_input_delay -clock clk 1.0 [get_ports {sample rst_n}]
set_output_delay -clock clk 1.0 [get_ports result]
