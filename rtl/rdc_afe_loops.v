// Gain and offset loops that drive the AFE codes.
module rdc_afe_loops (
    input             clk,
    input             rst_n,
    input             valid,
    input      [9:0]  z,
    input      [3:0]  m,             // signed
    input      [9:0]  level_q,
    input      [11:0] level3_q,
    input             agc_en,
    input             ofs_en,
    input      [3:0]  agc_shift,
    input      [3:0]  ofs_shift,
    input             gain_load,
    input      [11:0] gain_value,
    input             offset_load,
    input      [11:0] offset_value,
    output     [11:0] gain_code,
    output     [11:0] offset_code
);

    // SLICER ERROR
    // m * LEVEL is picked from the multiples, with 3 LEVEL registered in the slicer.
    wire [2:0]  magnitude = m[3] ? 3'd0 - m[2:0] : m[2:0];
    reg  [13:0] multiple;

    always @(*) begin
        case (magnitude)
            3'd1: multiple = {4'd0, level_q};
            3'd2: multiple = {3'd0, level_q, 1'b0};
            3'd3: multiple = {2'd0, level3_q};
            3'd4: multiple = {2'd0, level_q, 2'b00};
            default: multiple = 14'd0;
        endcase
    end

    wire [13:0] z_wide = {{4{z[9]}}, z};
    wire [13:0] error = m[3] ? z_wide + multiple : z_wide - multiple;

    reg [13:0] err_q;
    reg [3:0]  m_q;
    reg        err_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            err_q <= 14'd0;
            m_q <= 4'd0;
            err_valid <= 1'b0;
        end else begin
            err_valid <= valid;
            if (valid) begin
                err_q <= error;
                m_q <= m;
            end
        end
    end

    // ERROR TIMES LEVEL
    wire signed [13:0] err_signed = err_q;
    wire signed [3:0]  m_signed = m_q;
    wire signed [15:0] product = err_signed * m_signed;

    reg [15:0] product_q;
    reg [13:0] err_d;
    reg        product_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_q <= 16'd0;
            err_d <= 14'd0;
            product_valid <= 1'b0;
        end else begin
            product_valid <= err_valid;
            if (err_valid) begin
                product_q <= product;
                err_d <= err_q;
            end
        end
    end

    // ACCUMULATORS
    // A load writes (code - 2048) <<< shift, saturated to 24 bits, and wins over the loop update.
    reg [23:0] gacc;
    reg [23:0] oacc;

    wire [24:0] gacc_sum = {gacc[23], gacc} - {{9{product_q[15]}}, product_q};
    wire [24:0] oacc_sum = {oacc[23], oacc} + {{11{err_d[13]}}, err_d};
    wire [23:0] gacc_step = (gacc_sum[24] ^ gacc_sum[23]) ? {gacc_sum[24], {23{~gacc_sum[24]}}} : gacc_sum[23:0];
    wire [23:0] oacc_step = (oacc_sum[24] ^ oacc_sum[23]) ? {oacc_sum[24], {23{~oacc_sum[24]}}} : oacc_sum[23:0];

    wire [26:0] gain_offset = {{16{~gain_value[11]}}, gain_value[10:0]};
    wire [26:0] offset_offset = {{16{~offset_value[11]}}, offset_value[10:0]};
    wire [26:0] gain_loaded = gain_offset << agc_shift;
    wire [26:0] offset_loaded = offset_offset << ofs_shift;
    wire [23:0] gacc_load = (gain_loaded[26:23] != {4{gain_loaded[23]}}) ? {gain_loaded[26], {23{~gain_loaded[26]}}} : gain_loaded[23:0];
    wire [23:0] oacc_load = (offset_loaded[26:23] != {4{offset_loaded[23]}}) ? {offset_loaded[26], {23{~offset_loaded[26]}}} : offset_loaded[23:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gacc <= 24'd0;
            oacc <= 24'd0;
        end else begin
            if (gain_load) begin
                gacc <= gacc_load;
            end else if (product_valid & agc_en) begin
                gacc <= gacc_step;
            end
            if (offset_load) begin
                oacc <= oacc_load;
            end else if (product_valid & ofs_en) begin
                oacc <= oacc_step;
            end
        end
    end

    // CODES
    // Each code is held as its signed distance from 2048, so the registers reset to zero and bit 11 is inverted at the port.
    wire signed [23:0] gacc_signed = gacc;
    wire signed [23:0] oacc_signed = oacc;
    wire        [23:0] gain_scaled = gacc_signed >>> agc_shift;
    wire        [23:0] offset_scaled = oacc_signed >>> ofs_shift;
    wire        [11:0] gain_limited = (gain_scaled[23:11] != {13{gain_scaled[11]}}) ? {gain_scaled[23], {11{~gain_scaled[23]}}} : gain_scaled[11:0];
    wire        [11:0] offset_limited = (offset_scaled[23:11] != {13{offset_scaled[11]}}) ? {offset_scaled[23], {11{~offset_scaled[23]}}} : offset_scaled[11:0];

    reg [11:0] gain_q;
    reg [11:0] offset_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_q <= 12'd0;
            offset_q <= 12'd0;
        end else begin
            gain_q <= gain_limited;
            offset_q <= offset_limited;
        end
    end

    assign gain_code = {~gain_q[11], gain_q[10:0]};
    assign offset_code = {~offset_q[11], offset_q[10:0]};

endmodule
