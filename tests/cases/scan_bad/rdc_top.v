// Top of the scan shift check's bad input: chains 0 to 7 pass the four lanes of the bad lane and one clk flop each;
// chain 8 ends on p_sync, the first stage of a synchronizer from the clk register c_src into the pclk domain.
module rdc_top (clk, pclk, rst_n, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input pclk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [8:0] scan_in;
 output [8:0] scan_out;

 rdc_lane u_lane0 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode),
  .scan_in({scan_in[7], scan_in[6], scan_in[5], scan_in[4], scan_in[3], scan_in[2], scan_in[1], scan_in[0]}),
  .scan_out({l0_7, l0_6, l0_5, l0_4, l0_3, l0_2, l0_1, l0_0}));
 rdc_lane u_lane1 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode),
  .scan_in({l0_7, l0_6, l0_5, l0_4, l0_3, l0_2, l0_1, l0_0}),
  .scan_out({l1_7, l1_6, l1_5, l1_4, l1_3, l1_2, l1_1, l1_0}));
 rdc_lane u_lane2 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode),
  .scan_in({l1_7, l1_6, l1_5, l1_4, l1_3, l1_2, l1_1, l1_0}),
  .scan_out({l2_7, l2_6, l2_5, l2_4, l2_3, l2_2, l2_1, l2_0}));
 rdc_lane u_lane3 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode),
  .scan_in({l2_7, l2_6, l2_5, l2_4, l2_3, l2_2, l2_1, l2_0}),
  .scan_out({l3_7, l3_6, l3_5, l3_4, l3_3, l3_2, l3_1, l3_0}));
 sg13g2_sdfrbpq_1 c_src (.Q(c_src_q), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(l3_0), .SCE(scan_en));
 sg13g2_sdfrbpq_1 t_0 (.Q(t_0_q), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(c_src_q), .SCE(scan_en));
 assign scan_out[0] = t_0_q;
 sg13g2_sdfrbpq_1 t_1 (.Q(t_1_q), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(l3_1), .SCE(scan_en));
 assign scan_out[1] = t_1_q;
 sg13g2_sdfrbpq_1 t_2 (.Q(t_2_q), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(l3_2), .SCE(scan_en));
 assign scan_out[2] = t_2_q;
 sg13g2_sdfrbpq_1 t_3 (.Q(t_3_q), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(l3_3), .SCE(scan_en));
 assign scan_out[3] = t_3_q;
 sg13g2_sdfrbpq_1 t_4 (.Q(t_4_q), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(l3_4), .SCE(scan_en));
 assign scan_out[4] = t_4_q;
 sg13g2_sdfrbpq_1 t_5 (.Q(t_5_q), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(l3_5), .SCE(scan_en));
 assign scan_out[5] = t_5_q;
 sg13g2_sdfrbpq_1 t_6 (.Q(t_6_q), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(l3_6), .SCE(scan_en));
 assign scan_out[6] = t_6_q;
 sg13g2_sdfrbpq_1 t_7 (.Q(t_7_q), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(l3_7), .SCE(scan_en));
 assign scan_out[7] = t_7_q;
 sg13g2_buf_1 cross (.A(c_src_q), .X(c_src_late));
 sg13g2_sdfrbpq_1 p0 (.Q(p0_q), .CLK(pclk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[8]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 p_sync (.Q(p_sync_q), .CLK(pclk), .D(c_src_late), .RESET_B(rst_n), .SCD(p0_q), .SCE(scan_en));
 assign scan_out[8] = p_sync_q;
endmodule
