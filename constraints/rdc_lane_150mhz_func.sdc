source constraints/rdc_150mhz.sdc
set period $core_period

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# Functional mode: scan muxes select the functional data and clock gates take their own enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the test bypasses stay off.
set_case_analysis 0 [get_ports test_mode]

# GRADE
source build/grade/grade.sdc

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
# Every signal between the levels and on the decision links is registered on both sides, so each side takes its share from
# the mean clock arrival at its registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {$port_share * $period}]

set west_inputs [get_ports {rst_n smp_data[*]}]
set west_outputs [get_ports {afe_gain[*] afe_offset[*]}]
set link_inputs [get_ports {xtn_dec_in[*] xtn_stb_in xts_dec_in[*] xts_stb_in}]
set link_outputs [get_ports {xtn_dec_out[*] xtn_stb_out xts_dec_out[*] xts_stb_out}]
set east_inputs [get_ports {mark_pos[*] mark_load dsk_req dsk_word[*] rb_req rb_write rb_addr[*] rb_wdata[*]}]
set east_outputs [get_ports {det_bit det_valid dsk_data[*] dsk_valid rb_rdata[*] rb_ack}]
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

foreach ports [list $west_inputs $link_inputs $east_inputs $test_inputs] {
    set_input_delay {*}$outside -max $budget $ports
    set_input_delay {*}$outside -min 0.0 $ports
}
foreach ports [list $west_outputs $link_outputs $east_outputs $test_outputs] {
    set_output_delay {*}$outside -max $budget $ports
    set_output_delay {*}$outside -min 0.0 $ports
}
