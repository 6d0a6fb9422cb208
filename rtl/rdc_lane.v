// One read-channel lane from the sample port to the deskewed words and the lane registers.
module rdc_lane #(
    parameter EQ_TAPS = 7
) (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         test_mode,
    input  [7:0]  smp_data,
    output [11:0] afe_gain,
    output [11:0] afe_offset,
    input  [3:0]  xtn_dec_in,
    input         xtn_stb_in,
    output [3:0]  xtn_dec_out,
    output        xtn_stb_out,
    input  [3:0]  xts_dec_in,
    input         xts_stb_in,
    output [3:0]  xts_dec_out,
    output        xts_stb_out,
    input  [7:0]  scan_in,
    output [7:0]  scan_out,
    output        det_bit,
    output        det_valid,
    input  [13:0] mark_pos,
    input         mark_load,
    input         dsk_req,
    input  [8:0]  dsk_word,
    output [31:0] dsk_data,
    output        dsk_valid,
    input         rb_req,
    input         rb_write,
    input  [7:0]  rb_addr,
    input  [31:0] rb_wdata,
    output [31:0] rb_rdata,
    output        rb_ack
);

    // CLOCK GATE TEST ENABLE
    // The clock gates are open during scan shift and for the whole of test mode.
    wire gate_test = scan_en | test_mode;

    // CONFIGURATION AND STATUS
    wire                   tr_en;
    wire                   agc_en;
    wire                   ofs_en;
    wire                   xt_en_n;
    wire                   xt_en_s;
    wire [3:0]             tr_kp;
    wire [3:0]             tr_ki;
    wire [3:0]             agc_shift;
    wire [3:0]             ofs_shift;
    wire [9:0]             level;
    wire [10*EQ_TAPS-1:0]  eq_coef;
    wire [23:0]            xt_coef_n;
    wire [23:0]            xt_coef_s;
    wire                   gain_load;
    wire [11:0]            gain_value;
    wire                   offset_load;
    wire [11:0]            offset_value;
    wire [11:0]            gain_code;
    wire [11:0]            offset_code;
    wire [15:0]            phase_mu;
    wire                   phase_b;
    wire [15:0]            freq;
    wire                   phase_clamp;
    wire                   skip;
    wire                   stuff;
    wire                   slip_n;
    wire                   slip_s;

    // FRONT END
    wire [3:0] dec_out;
    wire       stb_out;
    wire [9:0] xt_sample;
    wire       xt_valid;
    reg  [3:0] north_dec_in;
    reg        north_stb_in;
    reg  [3:0] south_dec_in;
    reg        south_stb_in;

    rdc_front #(
        .EQ_TAPS (EQ_TAPS)
    ) u_front (
        .clk          (clk),
        .rst_n        (rst_n),
        .smp_data     (smp_data),
        .tr_en        (tr_en),
        .agc_en       (agc_en),
        .ofs_en       (ofs_en),
        .xt_en_n      (xt_en_n),
        .xt_en_s      (xt_en_s),
        .tr_kp        (tr_kp),
        .tr_ki        (tr_ki),
        .agc_shift    (agc_shift),
        .ofs_shift    (ofs_shift),
        .level        (level),
        .eq_coef      (eq_coef),
        .xt_coef_n    (xt_coef_n),
        .xt_coef_s    (xt_coef_s),
        .gain_load    (gain_load),
        .gain_value   (gain_value),
        .offset_load  (offset_load),
        .offset_value (offset_value),
        .gain_code    (gain_code),
        .offset_code  (offset_code),
        .phase_mu     (phase_mu),
        .phase_b      (phase_b),
        .freq         (freq),
        .phase_clamp  (phase_clamp),
        .skip         (skip),
        .stuff        (stuff),
        .slip_n       (slip_n),
        .slip_s       (slip_s),
        .dec_out      (dec_out),
        .stb_out      (stb_out),
        .dec_n        (north_dec_in),
        .stb_n        (north_stb_in),
        .dec_s        (south_dec_in),
        .stb_s        (south_stb_in),
        .xt_sample    (xt_sample),
        .xt_valid     (xt_valid)
    );

    // EDGE REGISTERS
    // Each edge keeps its own copy of the outgoing level, so the link pins of both edges are driven by nearby flops.
    reg [3:0]  north_dec_out;
    reg        north_stb_out;
    reg [3:0]  south_dec_out;
    reg        south_stb_out;
    reg [11:0] gain_out;
    reg [11:0] offset_out;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            north_dec_in <= 4'd0;
            north_stb_in <= 1'b0;
            south_dec_in <= 4'd0;
            south_stb_in <= 1'b0;
            north_dec_out <= 4'd0;
            north_stb_out <= 1'b0;
            south_dec_out <= 4'd0;
            south_stb_out <= 1'b0;
        end else begin
            north_dec_in <= xtn_dec_in;
            north_stb_in <= xtn_stb_in;
            south_dec_in <= xts_dec_in;
            south_stb_in <= xts_stb_in;
            north_dec_out <= dec_out;
            north_stb_out <= stb_out;
            south_dec_out <= dec_out;
            south_stb_out <= stb_out;
        end
    end

    // The AFE codes leave reset at 2048.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_out <= 12'h800;
            offset_out <= 12'h800;
        end else begin
            gain_out <= gain_code;
            offset_out <= offset_code;
        end
    end

    assign xtn_dec_out = north_dec_out;
    assign xtn_stb_out = north_stb_out;
    assign xts_dec_out = south_dec_out;
    assign xts_stb_out = south_stb_out;
    assign afe_gain = gain_out;
    assign afe_offset = offset_out;

    // DETECTOR
    // Its output register drives the det_bit and det_valid ports.
    rdc_viterbi u_viterbi (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (gate_test),
        .sample       (xt_sample),
        .sample_valid (xt_valid),
        .level        (level),
        .det_bit      (det_bit),
        .det_valid    (det_valid)
    );

    // DESKEW BUFFER
    rdc_deskew u_deskew (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (gate_test),
        .det_bit     (det_bit),
        .det_valid   (det_valid),
        .mark_pos    (mark_pos),
        .mark_load   (mark_load),
        .dsk_req     (dsk_req),
        .dsk_word    (dsk_word),
        .dsk_data    (dsk_data),
        .dsk_valid   (dsk_valid)
    );

    // REGISTERS
    rdc_lane_regs #(
        .EQ_TAPS (EQ_TAPS)
    ) u_regs (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (gate_test),
        .rb_req       (rb_req),
        .rb_write     (rb_write),
        .rb_addr      (rb_addr),
        .rb_wdata     (rb_wdata),
        .rb_rdata     (rb_rdata),
        .rb_ack       (rb_ack),
        .tr_en        (tr_en),
        .agc_en       (agc_en),
        .ofs_en       (ofs_en),
        .xt_en_n      (xt_en_n),
        .xt_en_s      (xt_en_s),
        .tr_kp        (tr_kp),
        .tr_ki        (tr_ki),
        .agc_shift    (agc_shift),
        .ofs_shift    (ofs_shift),
        .level        (level),
        .eq_coef      (eq_coef),
        .xt_coef_n    (xt_coef_n),
        .xt_coef_s    (xt_coef_s),
        .gain_load    (gain_load),
        .gain_value   (gain_value),
        .offset_load  (offset_load),
        .offset_value (offset_value),
        .gain_code    (gain_code),
        .offset_code  (offset_code),
        .phase_mu     (phase_mu),
        .phase_b      (phase_b),
        .freq         (freq),
        .phase_clamp  (phase_clamp),
        .skip         (skip),
        .stuff        (stuff),
        .slip_n       (slip_n),
        .slip_s       (slip_s),
        .det_valid    (det_valid)
    );

    // TEST
    // Scan chains are stitched after the floorplan, which also connects scan_in and scan_out.
    assign scan_out = 8'd0;

endmodule
