// Signal-processing front end of one lane, from the sample input register to the canceller.
module rdc_front #(
    parameter EQ_TAPS = 7
) (
    input                      clk,
    input                      rst_n,
    input      [7:0]           smp_data,
    input                      tr_en,
    input                      agc_en,
    input                      ofs_en,
    input                      xt_en_n,
    input                      xt_en_s,
    input      [3:0]           tr_kp,
    input      [3:0]           tr_ki,
    input      [3:0]           agc_shift,
    input      [3:0]           ofs_shift,
    input      [9:0]           level,
    input      [10*EQ_TAPS-1:0] eq_coef,      // tap j in bits [10j+9:10j]
    input      [23:0]          xt_coef_n,     // [7:0] tap k-1, [15:8] tap k, [23:16] tap k+1
    input      [23:0]          xt_coef_s,
    input                      gain_load,
    input      [11:0]          gain_value,
    input                      offset_load,
    input      [11:0]          offset_value,
    output     [11:0]          gain_code,
    output     [11:0]          offset_code,
    output     [15:0]          phase_mu,
    output                     phase_b,
    output     [15:0]          freq,
    output                     phase_clamp,
    output                     skip,
    output                     stuff,
    output                     slip_n,
    output                     slip_s,
    output     [3:0]           dec_out,
    output                     stb_out,
    input      [3:0]           dec_n,         // from our north edge register
    input                      stb_n,
    input      [3:0]           dec_s,         // from our south edge register
    input                      stb_s,
    output     [9:0]           xt_sample,
    output                     xt_valid
);

    // TIMING LOOP
    wire        symbol;
    wire [15:0] w;
    wire [9:0]  s;
    wire        s_valid;
    wire [9:0]  z;
    wire        z_valid;
    wire [9:0]  slice_z;
    wire [9:0]  level_q;
    wire [11:0] level3_q;
    wire [13:0] e;
    wire        e_valid;

    rdc_phase u_phase (
        .clk    (clk),
        .rst_n  (rst_n),
        .w      (w),
        .mu     (phase_mu),
        .b      (phase_b),
        .symbol (symbol),
        .skip   (skip),
        .stuff  (stuff),
        .clamp  (phase_clamp)
    );

    rdc_interp u_interp (
        .clk      (clk),
        .rst_n    (rst_n),
        .smp_data (smp_data),
        .symbol   (symbol),
        .phase    (phase_mu[15:11]),
        .b        (phase_b),
        .s        (s),
        .s_valid  (s_valid)
    );

    rdc_equalizer #(
        .EQ_TAPS (EQ_TAPS)
    ) u_equalizer (
        .clk     (clk),
        .rst_n   (rst_n),
        .s       (s),
        .s_valid (s_valid),
        .eq_coef (eq_coef),
        .z       (z),
        .z_valid (z_valid)
    );

    rdc_slicer u_slicer (
        .clk      (clk),
        .rst_n    (rst_n),
        .z        (z),
        .z_valid  (z_valid),
        .level    (level),
        .m        (dec_out),
        .z_out    (slice_z),
        .valid    (stb_out),
        .level_q  (level_q),
        .level3_q (level3_q)
    );

    rdc_ted u_ted (
        .clk     (clk),
        .rst_n   (rst_n),
        .valid   (stb_out),
        .z       (slice_z),
        .m       (dec_out),
        .e       (e),
        .e_valid (e_valid)
    );

    rdc_loop_filter u_loop_filter (
        .clk     (clk),
        .rst_n   (rst_n),
        .e       (e),
        .e_valid (e_valid),
        .tr_en   (tr_en),
        .kp      (tr_kp),
        .ki      (tr_ki),
        .w       (w),
        .freq    (freq)
    );

    // AFE LOOPS
    rdc_afe_loops u_afe_loops (
        .clk          (clk),
        .rst_n        (rst_n),
        .valid        (stb_out),
        .z            (slice_z),
        .m            (dec_out),
        .level_q      (level_q),
        .level3_q     (level3_q),
        .agc_en       (agc_en),
        .ofs_en       (ofs_en),
        .agc_shift    (agc_shift),
        .ofs_shift    (ofs_shift),
        .gain_load    (gain_load),
        .gain_value   (gain_value),
        .offset_load  (offset_load),
        .offset_value (offset_value),
        .gain_code    (gain_code),
        .offset_code  (offset_code)
    );

    // CANCELLER
    rdc_canceller u_canceller (
        .clk       (clk),
        .rst_n     (rst_n),
        .valid     (stb_out),
        .z         (slice_z),
        .dec_n     (dec_n),
        .stb_n     (stb_n),
        .dec_s     (dec_s),
        .stb_s     (stb_s),
        .xt_en_n   (xt_en_n),
        .xt_en_s   (xt_en_s),
        .xt_coef_n (xt_coef_n),
        .xt_coef_s (xt_coef_s),
        .xt_sample (xt_sample),
        .xt_valid  (xt_valid),
        .slip_n    (slip_n),
        .slip_s    (slip_s)
    );

endmodule
