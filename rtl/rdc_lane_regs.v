// Lane register block on the register bus, with configuration, status and event counters.
module rdc_lane_regs #(
    parameter EQ_TAPS = 7,
    parameter TR_GAIN_RESET = 32'h0000_0100,
    parameter LOOP_SHIFT_RESET = 32'h0000_0605
) (
    input                    clk,
    input                    rst_n,
    input                    test_enable,

    input                    rb_req,
    input                    rb_write,
    input      [7:0]         rb_addr,
    input      [31:0]        rb_wdata,
    output reg [31:0]        rb_rdata,
    output reg               rb_ack,

    output                   tr_en,
    output                   agc_en,
    output                   ofs_en,
    output                   xt_en_n,
    output                   xt_en_s,
    output     [3:0]         tr_kp,
    output     [3:0]         tr_ki,
    output     [3:0]         agc_shift,
    output     [3:0]         ofs_shift,
    output     [9:0]         level,
    output     [10*EQ_TAPS-1:0] eq_coef,
    output     [23:0]        xt_coef_n,
    output     [23:0]        xt_coef_s,
    output                   gain_load,
    output     [11:0]        gain_value,
    output                   offset_load,
    output     [11:0]        offset_value,

    input      [11:0]        gain_code,
    input      [11:0]        offset_code,
    input      [15:0]        phase_mu,
    input                    phase_b,
    input      [15:0]        freq,
    input                    phase_clamp,
    input                    skip,
    input                    stuff,
    input                    slip_n,
    input                    slip_s,
    input                    det_valid
);

    // WORD OFFSETS
    localparam [5:0] WORD_LANE_CTRL = 6'h00;
    localparam [5:0] WORD_TR_GAIN = 6'h01;
    localparam [5:0] WORD_LEVEL = 6'h02;
    localparam [5:0] WORD_LOOP_SHIFT = 6'h03;
    localparam [5:0] WORD_GAIN_CODE = 6'h04;
    localparam [5:0] WORD_OFFSET_CODE = 6'h05;
    localparam [5:0] WORD_PHASE = 6'h06;
    localparam [5:0] WORD_FREQ = 6'h07;
    localparam [5:0] WORD_LANE_STATUS = 6'h08;
    localparam [5:0] WORD_XT_SLIPS = 6'h09;
    localparam [5:0] WORD_TR_EVENTS = 6'h0A;
    localparam [5:0] WORD_DET_COUNT = 6'h0B;
    localparam [5:0] WORD_XT_COEF_N = 6'h0C;
    localparam [5:0] WORD_XT_COEF_S = 6'h0D;
    localparam [5:0] WORD_EQ_COEF = 6'h10;

    // PORT REGISTERS
    // Byte offset bits 1:0 and write data bits 31:24 are not registered, because accesses are word aligned and no
    // field lies above bit 23.
    reg        request_port;
    reg        write_port;
    reg [5:0]  word_port;
    reg [23:0] wdata_port;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_port <= 1'b0;
            write_port <= 1'b0;
            word_port <= 6'd0;
            wdata_port <= 24'd0;
        end else begin
            request_port <= rb_req;
            write_port <= rb_write;
            word_port <= rb_addr[7:2];
            wdata_port <= rb_wdata[23:0];
        end
    end

    // ACCESS STAGE
    reg        request_access;
    reg        write_access;
    reg [5:0]  word_access;
    reg [23:0] wdata_access;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_access <= 1'b0;
            write_access <= 1'b0;
            word_access <= 6'd0;
            wdata_access <= 24'd0;
        end else begin
            request_access <= request_port;
            write_access <= write_port;
            word_access <= word_port;
            wdata_access <= wdata_port;
        end
    end

    wire write_cycle = request_access & write_access;
    wire write_lane_ctrl = write_cycle & (word_access == WORD_LANE_CTRL);
    wire write_tr_gain = write_cycle & (word_access == WORD_TR_GAIN);
    wire write_level = write_cycle & (word_access == WORD_LEVEL);
    wire write_loop_shift = write_cycle & (word_access == WORD_LOOP_SHIFT);
    wire write_gain_code = write_cycle & (word_access == WORD_GAIN_CODE);
    wire write_offset_code = write_cycle & (word_access == WORD_OFFSET_CODE);
    wire write_lane_status = write_cycle & (word_access == WORD_LANE_STATUS);
    wire write_xt_slips = write_cycle & (word_access == WORD_XT_SLIPS);
    wire write_tr_events = write_cycle & (word_access == WORD_TR_EVENTS);
    wire write_det_count = write_cycle & (word_access == WORD_DET_COUNT);
    wire write_xt_coef_n = write_cycle & (word_access == WORD_XT_COEF_N);
    wire write_xt_coef_s = write_cycle & (word_access == WORD_XT_COEF_S);

    // CONFIGURATION REGISTERS
    wire        lane_ctrl_clk;
    wire        tr_gain_clk;
    wire        level_clk;
    wire        loop_shift_clk;
    wire        xt_coef_n_clk;
    wire        xt_coef_s_clk;
    reg  [4:0]  lane_ctrl;
    reg  [3:0]  kp;
    reg  [3:0]  ki;
    reg  [9:0]  level_step;
    reg  [3:0]  agc_step;
    reg  [3:0]  ofs_step;
    reg  [23:0] coef_north;
    reg  [23:0] coef_south;

    rdc_clock_gate u_lane_ctrl_gate (
        .clk         (clk),
        .enable      (write_lane_ctrl),
        .test_enable (test_enable),
        .gated_clk   (lane_ctrl_clk)
    );

    always @(posedge lane_ctrl_clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_ctrl <= 5'h01;
        end else begin
            lane_ctrl <= wdata_access[4:0];
        end
    end

    rdc_clock_gate u_tr_gain_gate (
        .clk         (clk),
        .enable      (write_tr_gain),
        .test_enable (test_enable),
        .gated_clk   (tr_gain_clk)
    );

    always @(posedge tr_gain_clk or negedge rst_n) begin
        if (!rst_n) begin
            kp <= TR_GAIN_RESET[3:0];
            ki <= TR_GAIN_RESET[11:8];
        end else begin
            kp <= wdata_access[3:0];
            ki <= wdata_access[11:8];
        end
    end

    rdc_clock_gate u_level_gate (
        .clk         (clk),
        .enable      (write_level),
        .test_enable (test_enable),
        .gated_clk   (level_clk)
    );

    always @(posedge level_clk or negedge rst_n) begin
        if (!rst_n) begin
            level_step <= 10'h050;
        end else begin
            level_step <= wdata_access[9:0];
        end
    end

    rdc_clock_gate u_loop_shift_gate (
        .clk         (clk),
        .enable      (write_loop_shift),
        .test_enable (test_enable),
        .gated_clk   (loop_shift_clk)
    );

    always @(posedge loop_shift_clk or negedge rst_n) begin
        if (!rst_n) begin
            agc_step <= LOOP_SHIFT_RESET[3:0];
            ofs_step <= LOOP_SHIFT_RESET[11:8];
        end else begin
            agc_step <= wdata_access[3:0];
            ofs_step <= wdata_access[11:8];
        end
    end

    rdc_clock_gate u_xt_coef_n_gate (
        .clk         (clk),
        .enable      (write_xt_coef_n),
        .test_enable (test_enable),
        .gated_clk   (xt_coef_n_clk)
    );

    always @(posedge xt_coef_n_clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_north <= 24'd0;
        end else begin
            coef_north <= wdata_access[23:0];
        end
    end

    rdc_clock_gate u_xt_coef_s_gate (
        .clk         (clk),
        .enable      (write_xt_coef_s),
        .test_enable (test_enable),
        .gated_clk   (xt_coef_s_clk)
    );

    always @(posedge xt_coef_s_clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_south <= 24'd0;
        end else begin
            coef_south <= wdata_access[23:0];
        end
    end

    // EQUALIZER TAPS
    // Reset leaves the centre tap at unity (256) and the others at zero.
    genvar j;
    generate
        for (j = 0; j < EQ_TAPS; j = j + 1) begin : g_tap
            localparam [9:0] RESET_VALUE = (j == (EQ_TAPS - 1) / 2) ? 10'd256 : 10'd0;
            localparam [5:0] WORD = WORD_EQ_COEF + j;

            wire      tap_clk;
            wire      write_tap = write_cycle & (word_access == WORD);
            reg [9:0] tap;

            rdc_clock_gate u_gate (
                .clk         (clk),
                .enable      (write_tap),
                .test_enable (test_enable),
                .gated_clk   (tap_clk)
            );

            always @(posedge tap_clk or negedge rst_n) begin
                if (!rst_n) begin
                    tap <= RESET_VALUE;
                end else begin
                    tap <= wdata_access[9:0];
                end
            end

            assign eq_coef[10*j+9:10*j] = tap;
        end
    endgenerate

    // CONFIGURATION OUTPUTS
    assign tr_en = lane_ctrl[0];
    assign agc_en = lane_ctrl[1];
    assign ofs_en = lane_ctrl[2];
    assign xt_en_n = lane_ctrl[3];
    assign xt_en_s = lane_ctrl[4];
    assign tr_kp = kp;
    assign tr_ki = ki;
    assign agc_shift = agc_step;
    assign ofs_shift = ofs_step;
    assign level = level_step;
    assign xt_coef_n = coef_north;
    assign xt_coef_s = coef_south;

    // CODE LOADS
    // The load pulses leave in the access cycle, so the loop accumulators take the code on the edge that raises rb_ack.
    assign gain_load = write_gain_code;
    assign gain_value = wdata_access[11:0];
    assign offset_load = write_offset_code;
    assign offset_value = wdata_access[11:0];

    // STICKY STATUS
    // A hardware set in the cycle of a clearing write leaves the bit set.
    reg clamp_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clamp_seen <= 1'b0;
        end else begin
            clamp_seen <= (clamp_seen & ~(write_lane_status & wdata_access[0])) | phase_clamp;
        end
    end

    // EVENT COUNTERS
    // Counters hold at their maximum, and a write clears them and drops an event of the same cycle.
    reg [15:0] slips_north;
    reg [15:0] slips_south;
    reg [15:0] skips;
    reg [15:0] stuffs;
    reg [31:0] det_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slips_north <= 16'd0;
            slips_south <= 16'd0;
        end else if (write_xt_slips) begin
            slips_north <= 16'd0;
            slips_south <= 16'd0;
        end else begin
            if (slip_n & ~(&slips_north)) begin
                slips_north <= slips_north + 16'd1;
            end
            if (slip_s & ~(&slips_south)) begin
                slips_south <= slips_south + 16'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skips <= 16'd0;
            stuffs <= 16'd0;
        end else if (write_tr_events) begin
            skips <= 16'd0;
            stuffs <= 16'd0;
        end else begin
            if (skip & ~(&skips)) begin
                skips <= skips + 16'd1;
            end
            if (stuff & ~(&stuffs)) begin
                stuffs <= stuffs + 16'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            det_count <= 32'd0;
        end else if (write_det_count) begin
            det_count <= 32'd0;
        end else if (det_valid & ~(&det_count)) begin
            det_count <= det_count + 32'd1;
        end
    end

    // READ MUX
    reg     [31:0] read_value;
    integer        index;

    always @(*) begin
        case (word_access)
            WORD_LANE_CTRL:   read_value = {27'd0, lane_ctrl};
            WORD_TR_GAIN:     read_value = {20'd0, ki, 4'd0, kp};
            WORD_LEVEL:       read_value = {22'd0, level_step};
            WORD_LOOP_SHIFT:  read_value = {20'd0, ofs_step, 4'd0, agc_step};
            WORD_GAIN_CODE:   read_value = {20'd0, gain_code};
            WORD_OFFSET_CODE: read_value = {20'd0, offset_code};
            WORD_PHASE:       read_value = {15'd0, phase_b, phase_mu};
            WORD_FREQ:        read_value = {16'd0, freq};
            WORD_LANE_STATUS: read_value = {31'd0, clamp_seen};
            WORD_XT_SLIPS:    read_value = {slips_south, slips_north};
            WORD_TR_EVENTS:   read_value = {stuffs, skips};
            WORD_DET_COUNT:   read_value = det_count;
            WORD_XT_COEF_N:   read_value = {8'd0, coef_north};
            WORD_XT_COEF_S:   read_value = {8'd0, coef_south};
            default:          read_value = 32'd0;
        endcase
        for (index = 0; index < EQ_TAPS; index = index + 1) begin
            if (word_access == WORD_EQ_COEF + index[5:0]) begin
                read_value = {22'd0, eq_coef[10*index+:10]};
            end
        end
    end

    // OUTPUT REGISTERS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_ack <= 1'b0;
            rb_rdata <= 32'd0;
        end else begin
            rb_ack <= request_access;
            rb_rdata <= (request_access & ~write_access) ? read_value : 32'd0;
        end
    end

endmodule
