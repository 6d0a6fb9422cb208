// A bad input for checks/port_latency.tcl at the 150 MHz grade: every register sits behind the same three delay
// cells on the clock, so the port registers keep to their mean arrival, and the AFE registers' clock latency, about
// 1.42 ns at the slow corner, lies between the AFE limits of a 6.66 ns clk (1.31 ns) and a 7.35 ns clk (1.55 ns).
module rdc_top (clk, rst_n, afe_sample, afe_gain, afe_offset);
  input clk;
  input rst_n;
  input [0:0] afe_sample;
  output [0:0] afe_gain;
  output [0:0] afe_offset;
  wire late_1, late_2, late_3;
  wire [2:0] stage;
  wire gain_code, offset_code;
  wire tie_lo;
  sg13g2_tielo u_tie_lo (.L_LO(tie_lo));
  sg13g2_dlygate4sd3_1 u_delay_1 (.A(clk), .X(late_1));
  sg13g2_dlygate4sd3_1 u_delay_2 (.A(late_1), .X(late_2));
  sg13g2_dlygate4sd2_1 u_delay_3 (.A(late_2), .X(late_3));
  sg13g2_sdfrbpq_1 \u_afe0.capture (.CLK(late_3), .D(afe_sample[0]), .RESET_B(rst_n), .SCD(tie_lo), .SCE(tie_lo), .Q(stage[0]));
  sg13g2_sdfrbpq_1 \u_core.stage_1 (.CLK(late_3), .D(stage[0]), .RESET_B(rst_n), .SCD(tie_lo), .SCE(tie_lo), .Q(stage[1]));
  sg13g2_sdfrbpq_1 \u_core.stage_2 (.CLK(late_3), .D(stage[1]), .RESET_B(rst_n), .SCD(tie_lo), .SCE(tie_lo), .Q(stage[2]));
  sg13g2_sdfrbpq_1 \u_afe0.gain (.CLK(late_3), .D(stage[1]), .RESET_B(rst_n), .SCD(tie_lo), .SCE(tie_lo), .Q(gain_code));
  sg13g2_sdfrbpq_1 \u_afe0.offset (.CLK(late_3), .D(stage[2]), .RESET_B(rst_n), .SCD(tie_lo), .SCE(tie_lo), .Q(offset_code));
  sg13g2_buf_1 u_gain_out (.A(gain_code), .X(afe_gain[0]));
  sg13g2_buf_1 u_offset_out (.A(offset_code), .X(afe_offset[0]));
endmodule
