set period 40.0
set port_share 0.40

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# Scan shift: every scan flop takes its scan input and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: the test bypasses are on, as the tester holds them through the pattern.
set_case_analysis 1 [get_ports test_mode]

# GRADE
source build/grade/grade.sdc

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {$port_share * $period}]

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0.0 $outputs
