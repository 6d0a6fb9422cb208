dict set arrivals clk {pin u_reg/CLK early 1.20 late 1.40 mean 1.30}
dict set arrivals pclk {pin u_apb/CLK early 0.40 late 0.48 mean 0.44}
