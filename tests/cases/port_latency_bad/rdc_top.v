// A bad input for checks/port_latency.tcl: the port register u_afe0.capture sits behind three delay cells on the
// clock, so it is far from the mean arrival of the other registers, and its latency is over the AFE's allowance.
module rdc_top (clk, rst_n, sample, result);
  input clk;
  input rst_n;
  input sample;
  output result;
  wire late_1, late_2, late_3;
  wire [4:0] stage;
  wire tie_hi, tie_lo;
  sg13g2_tiehi u_tie_hi (.L_HI(tie_hi));
  sg13g2_tielo u_tie_lo (.L_LO(tie_lo));
  sg13g2_dlygate4sd3_1 u_delay_1 (.A(clk), .X(late_1));
  sg13g2_dlygate4sd3_1 u_delay_2 (.A(late_1), .X(late_2));
  sg13g2_dlygate4sd3_1 u_delay_3 (.A(late_2), .X(late_3));
  sg13g2_sdfrbpq_1 \u_afe0.capture (.CLK(late_3), .D(sample), .RESET_B(rst_n), .SCD(tie_lo), .SCE(tie_lo), .Q(stage[0]));
  sg13g2_sdfrbpq_1 \u_core.stage_1 (.CLK(clk), .D(stage[0]), .RESET_B(rst_n), .SCD(tie_lo), .SCE(tie_lo), .Q(stage[1]));
  sg13g2_sdfrbpq_1 \u_core.stage_2 (.CLK(clk), .D(stage[1]), .RESET_B(rst_n), .SCD(tie_lo), .SCE(tie_lo), .Q(stage[2]));
  sg13g2_sdfrbpq_1 \u_core.stage_3 (.CLK(clk), .D(stage[2]), .RESET_B(rst_n), .SCD(tie_lo), .SCE(tie_lo), .Q(stage[3]));
  sg13g2_sdfrbpq_1 \u_core.stage_4 (.CLK(clk), .D(stage[3]), .RESET_B(rst_n), .SCD(tie_lo), .SCE(tie_lo), .Q(stage[4]));
  sg13g2_buf_1 u_out (.A(stage[4]), .X(result));
endmodule
