// Lane, phase accumulator and survivor memory against reset pulses shorter than a clock period.
`timescale 1ns/1ps

module tb_lane_reset;

    localparam real PERIOD = 7.35;
    localparam int  WINDOW = 400;        // cycles compared after each release
    localparam int  TRIALS = 100;
    localparam int  OUTPUTS = 51;        // bits of the compared view

    // CLOCK AND RESET
    logic clk = 1'b0;
    logic rst_n = 1'b1;

    always #(PERIOD / 2) clk = ~clk;

    // STIMULUS
    // The sequence starts again from its seed at every release, so that every window sees the same inputs.
    logic [31:0] lfsr;
    logic [7:0]  smp_data;
    logic [3:0]  xtn_dec_in;
    logic        xtn_stb_in;
    logic [3:0]  xts_dec_in;
    logic        xts_stb_in;
    logic        dsk_req;
    logic [8:0]  dsk_word;
    int          cycle;

    function automatic logic [31:0] step(logic [31:0] value);
        return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lfsr <= 32'h1d87_2b41;
            cycle <= 0;
        end else begin
            lfsr <= step(lfsr);
            cycle <= cycle + 1;
        end
    end

    // A request every eighth cycle, the others random, keeps reads in flight at most pulses.
    always_comb begin
        smp_data = {lfsr[7], lfsr[7], lfsr[6:1]} + 8'd128;
        xtn_dec_in = {lfsr[9], lfsr[10:8]} % 4'd8 - 4'd3;
        xtn_stb_in = lfsr[11] | lfsr[12];
        xts_dec_in = {lfsr[13], lfsr[15:13]} % 4'd8 - 4'd3;
        xts_stb_in = lfsr[16] | lfsr[17];
        dsk_req = (cycle % 8 == 3) | (lfsr[18] & lfsr[19] & lfsr[20]);
        dsk_word = lfsr[28:20];
    end

    // LANE
    logic [11:0] afe_gain;
    logic [11:0] afe_offset;
    logic [3:0]  xtn_dec_out;
    logic        xtn_stb_out;
    logic [3:0]  xts_dec_out;
    logic        xts_stb_out;
    logic [7:0]  scan_out;
    logic        det_bit;
    logic        det_valid;
    logic [31:0] dsk_data;
    logic        dsk_valid;
    logic [31:0] rb_rdata;
    logic        rb_ack;

    rdc_lane dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .smp_data    (smp_data),
        .afe_gain    (afe_gain),
        .afe_offset  (afe_offset),
        .xtn_dec_in  (xtn_dec_in),
        .xtn_stb_in  (xtn_stb_in),
        .xtn_dec_out (xtn_dec_out),
        .xtn_stb_out (xtn_stb_out),
        .xts_dec_in  (xts_dec_in),
        .xts_stb_in  (xts_stb_in),
        .xts_dec_out (xts_dec_out),
        .xts_stb_out (xts_stb_out),
        .scan_in     (8'd0),
        .scan_out    (scan_out),
        .det_bit     (det_bit),
        .det_valid   (det_valid),
        .mark_pos    (14'd0),
        .mark_load   (1'b0),
        .dsk_req     (dsk_req),
        .dsk_word    (dsk_word),
        .dsk_data    (dsk_data),
        .dsk_valid   (dsk_valid),
        .rb_req      (1'b0),
        .rb_write    (1'b0),
        .rb_addr     (8'd0),
        .rb_wdata    (32'd0),
        .rb_rdata    (rb_rdata),
        .rb_ack      (rb_ack)
    );

    // PHASE ACCUMULATOR
    // A steady negative step drives the phase below zero with the boundary flag set, so the clamp rises
    // every few cycles.
    logic [15:0] phase_mu;
    logic        phase_b;
    logic        phase_symbol;
    logic        phase_skip;
    logic        phase_stuff;
    logic        phase_clamp;
    int          clamps;

    rdc_phase phase (
        .clk    (clk),
        .rst_n  (rst_n),
        .w      (-16'sd20000),
        .mu     (phase_mu),
        .b      (phase_b),
        .symbol (phase_symbol),
        .skip   (phase_skip),
        .stuff  (phase_stuff),
        .clamp  (phase_clamp)
    );

    // SURVIVOR MEMORY
    // Its decisions run on through every reset, so that each release meets another history, and a register
    // exchange model that every reset clears gives the oldest bit.
    logic [31:0] free_lfsr = 32'h6a09_e667;
    logic [27:0] model_path [16];
    logic        survivor_oldest;
    int          survivor_errors = 0;
    int          survivor_ones = 0;

    always @(posedge clk) begin
        free_lfsr <= step(free_lfsr);
    end

    wire [15:0] decisions = free_lfsr[31:16] ^ free_lfsr[15:0];
    wire        survivor_enable = free_lfsr[3] | free_lfsr[4];

    rdc_survivor survivor (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (1'b0),
        .enable      (survivor_enable),
        .decisions   (decisions),
        .oldest      (survivor_oldest)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int state = 0; state < 16; state++)
                model_path[state] <= 28'd0;
        end else if (survivor_enable) begin
            for (int state = 0; state < 16; state++)
                model_path[state] <= decisions[state] ? {model_path[(2 * state) % 16 + 1][26:0], 1'b1}
                                                      : {model_path[(2 * state) % 16][26:0], 1'b0};
        end
    end

    always @(negedge clk) begin
        if (rst_n) begin
            survivor_ones += int'(survivor_oldest);
            if (survivor_oldest !== model_path[0][27]) begin
                survivor_errors++;
                if (survivor_errors <= 4)
                    $display("survivor at %0t: oldest %b, model %b", $time, survivor_oldest, model_path[0][27]);
            end
        end
    end

    // VIEW
    // The SRAM contents outlive a reset, so the read data is left out; its strobe is kept.
    wire [OUTPUTS-1:0] view = {afe_gain, afe_offset, xtn_dec_out, xtn_stb_out, xts_dec_out, xts_stb_out, scan_out,
                               det_bit, det_valid, dsk_valid, phase_b, phase_symbol, phase_skip, phase_stuff,
                               phase_clamp, rb_ack};
    wire [15:0] phase_view = phase_mu;

    logic [OUTPUTS-1:0] reference [WINDOW];
    logic [OUTPUTS-1:0] reset_view;
    int                 errors = 0;
    int                 det_strobes = 0;
    int                 reads_answered = 0;
    int                 live_pulses = 0;

    task automatic record_window(input bit first, input int trial);
        for (int index = 0; index < WINDOW; index++) begin
            @(negedge clk);
            if (first) begin
                reference[index] = view;
                det_strobes += int'(det_valid);
                reads_answered += int'(dsk_valid);
            end else if (view !== reference[index]) begin
                errors++;
                if (errors <= 8)
                    $display("trial %0d, cycle %0d after release: outputs %h, after the first reset %h", trial, index,
                             view, reference[index]);
            end
        end
    endtask

    // The pulse falls 1 ns after a rising edge and rises 2 ns later, before the falling edge.
    task automatic short_reset(input int trial);
        @(posedge clk);
        #1.0;
        live_pulses += int'(phase_clamp | xts_stb_out);
        rst_n = 1'b0;
        #1.0;
        if (view !== reset_view || phase_view !== 16'd0) begin
            errors++;
            if (errors <= 8)
                $display("trial %0d, during the pulse: outputs %h, reset values %h, phase %h", trial, view,
                         reset_view, phase_view);
        end
        #1.0;
        rst_n = 1'b1;
    endtask

    // SEQUENCE
    initial begin
        // Reset falls after time 0, so that every register sees its edge whatever its clock does.
        #1.0;
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #2.0;
        reset_view = view;
        #1.0;
        rst_n = 1'b1;
        record_window(1'b1, 0);

        for (int trial = 1; trial <= TRIALS; trial++) begin
            repeat (trial % 7) @(posedge clk);
            short_reset(trial);
            record_window(1'b0, trial);
        end

        $display("%0d trials, %0d detected bits and %0d deskew answers a window, %0d pulses on a raised strobe or clamp",
                 TRIALS, det_strobes, reads_answered, live_pulses);
        $display("survivor: %0d ones from the oldest bit, %0d differences from the model", survivor_ones,
                 survivor_errors);
        if (det_strobes == 0 || reads_answered == 0 || survivor_ones == 0)
            $display("FAIL: no detected bit, deskew answer or survivor one to judge");
        else if (errors != 0 || survivor_errors != 0)
            $display("FAIL: %0d differences after short resets", errors + survivor_errors);
        else
            $display("PASS");
        $finish;
    end

    initial begin
        #(PERIOD * (WINDOW + 20) * (TRIALS + 2));
        $display("FAIL: watchdog");
        $finish;
    end

endmodule
