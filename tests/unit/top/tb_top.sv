`timescale 1ps / 1ps

// Unit harness of rdc_top with behavioural lanes.
module tb_top;

    localparam int MAX_CYCLES = 400000;
    localparam int CLK_HALF = 3675;
    localparam int PCLK_HALF = 10000;
    localparam int APB_TIMEOUT = 400;

    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n = 1'b1;
    logic        presetn = 1'b1;
    logic [31:0] afe_sample = 32'd0;
    wire  [47:0] afe_gain;
    wire  [47:0] afe_offset;
    wire  [31:0] fmt_data;
    wire  [1:0]  fmt_lane;
    wire         fmt_valid;
    wire         fmt_ready;
    logic [11:0] apb_addr = 12'd0;
    logic        apb_sel = 1'b0;
    logic        apb_enable = 1'b0;
    logic        apb_write = 1'b0;
    logic [31:0] apb_wdata = 32'd0;
    wire  [31:0] apb_rdata;
    wire         apb_ready;
    wire         apb_slverr;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [8:0]  scan_in = 9'd0;
    wire  [8:0]  scan_out;

    rdc_top dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .pclk       (pclk),
        .presetn    (presetn),
        .afe_sample (afe_sample),
        .afe_gain   (afe_gain),
        .afe_offset (afe_offset),
        .fmt_data   (fmt_data),
        .fmt_lane   (fmt_lane),
        .fmt_valid  (fmt_valid),
        .fmt_ready  (fmt_ready),
        .apb_addr   (apb_addr),
        .apb_sel    (apb_sel),
        .apb_enable (apb_enable),
        .apb_write  (apb_write),
        .apb_wdata  (apb_wdata),
        .apb_rdata  (apb_rdata),
        .apb_ready  (apb_ready),
        .apb_slverr (apb_slverr),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // CLOCKS
    always #(CLK_HALF) clk = ~clk;

    initial begin
        #(1234);
        forever #(PCLK_HALF) pclk = ~pclk;
    end

    // CYCLE COUNT
    // Cycle 0 is the first clk cycle after the core reset synchronizer releases, as in the model.
    int unsigned cycle;
    wire         core_up = dut.core_rst_n;

    always @(posedge clk or negedge core_up) begin
        if (!core_up) begin
            cycle <= 0;
        end else begin
            cycle <= cycle + 1;
        end
    end

    // FORMATTER
    logic        ready_pattern [0:MAX_CYCLES-1];
    int          ready_cycles = 0;
    string       stimulus;

    assign fmt_ready = (cycle < ready_cycles) ? ready_pattern[cycle] : 1'b1;

    always @(posedge clk) begin
        if (core_up && fmt_valid && fmt_ready) begin
            $display("XFER %0d %0d %08x", cycle, fmt_lane, fmt_data);
        end
    end

    // AFE PATH
    // The behavioural lane returns {8, sample} as its gain code, so each code is the sample of two cycles before.
    logic [31:0] sample_history [0:1];
    int          afe_errors = 0;
    logic        clocked = 1'b0;   // registers take their reset at the first edge

    always @(posedge clk) begin
        for (int lane = 0; lane < 4; lane++) begin
            if (clocked && !core_up && afe_gain[lane*12 +: 12] != 12'h800) begin
                afe_errors++;
                $display("AFE_MISMATCH %0t lane %0d gain %03x in reset", $time, lane, afe_gain[lane*12 +: 12]);
            end
            if (core_up && cycle >= 3 && afe_gain[lane*12 +: 12] != {4'h8, sample_history[1][lane*8 +: 8]}) begin
                afe_errors++;
                $display("AFE_MISMATCH %0t lane %0d gain %03x cycle %0d", $time, lane, afe_gain[lane*12 +: 12], cycle);
            end
        end
        clocked <= 1'b1;
        sample_history[1] <= sample_history[0];
        sample_history[0] <= afe_sample;
    end

    always @(negedge clk) begin
        afe_sample = $urandom();
    end

    // APB RESET OUTPUTS
    int apb_reset_errors = 0;

    always @(negedge pclk) begin
        if (!dut.apb_rst_n && (apb_ready || apb_rdata != 32'd0)) begin
            apb_reset_errors++;
        end
    end

    // APB MASTER
    // Inputs change at the falling edge of pclk and outputs are read there, half a cycle from the slave's edge.
    // With now set, the setup phase starts at once, as for an access in the first cycle after a reset.
    task automatic apb_access(input string kind, input logic [11:0] address, input logic write,
                              input logic [31:0] data, input bit now = 1'b0);
        int waited;
        if (!now) begin
            @(negedge pclk);
        end
        apb_sel = 1'b1;
        apb_enable = 1'b0;
        apb_addr = address;
        apb_write = write;
        apb_wdata = data;
        @(negedge pclk);
        apb_enable = 1'b1;
        waited = 0;
        while (!apb_ready && waited <= APB_TIMEOUT) begin
            @(negedge pclk);
            waited++;
        end
        if (waited > APB_TIMEOUT) begin
            $display("APB %s %03x %0d %08x timeout", kind, address, write, data);
        end else begin
            $display("APB %s %03x %0d %08x %0d %08x", kind, address, write, data, apb_slverr, apb_rdata);
        end
        @(posedge pclk);
        #(1000);
        apb_sel = 1'b0;
        apb_enable = 1'b0;
    endtask

    // An access that the master gives up when presetn falls.
    task automatic apb_abandon(input logic [11:0] address, input logic write, input logic [31:0] data,
                               input int delay_ps, input int low_ps);
        @(negedge pclk);
        apb_sel = 1'b1;
        apb_enable = 1'b0;
        apb_addr = address;
        apb_write = write;
        apb_wdata = data;
        @(negedge pclk);
        apb_enable = 1'b1;
        $display("APB abandoned %03x %0d %08x", address, write, data);
        #(delay_ps);
        presetn = 1'b0;
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        #(low_ps);
    endtask

    // REGISTER BUS
    always @(posedge clk) begin
        if (core_up && dut.bus_req) begin
            $display("BUS %0d %0d %0d %02x %08x", dut.bus_write, dut.bus_lane, dut.bus_index, dut.bus_offset,
                     dut.bus_wdata);
        end
    end

    // LATE SYNCHRONIZER
    // A first stage that resolves to the old value holds it for one more edge, which no zero-delay
    // simulation shows by itself.
    task automatic hold_first_stage_core();
        force dut.u_apb.u_core_sync.first_stage = 1'b1;
        @(posedge pclk);
        @(posedge pclk);
        release dut.u_apb.u_core_sync.first_stage;
    endtask

    task automatic hold_first_stage_apb();
        force dut.u_bridge.u_apb_sync.first_stage = 1'b1;
        @(posedge clk);
        @(posedge clk);
        release dut.u_bridge.u_apb_sync.first_stage;
    endtask

    task automatic wait_pclk(input int count);
        repeat (count) @(posedge pclk);
    endtask

    // CONFIGURATION
    task automatic configure();
        int value;
        if ($value$plusargs("sector_words=%d", value)) begin
            apb_access("normal", 12'h008, 1'b1, value);
        end
        if ($value$plusargs("lane_en=%d", value)) begin
            apb_access("normal", 12'h004, 1'b1, value);
        end
        if (cycle >= 300) begin
            $error("configuration ended at cycle %0d, after the streams started", cycle);
        end
    endtask

    task automatic read_status();
        for (int offset = 0; offset <= 'h30; offset += 4) begin
            apb_access("normal", offset[11:0], 1'b0, 32'd0);
        end
    endtask

    // SCENARIOS
    task automatic run_data();
        int cycles;
        int apb_reset_at;
        if (!$value$plusargs("cycles=%d", cycles)) begin
            cycles = 1000;
        end
        configure();
        if ($value$plusargs("apb_reset_at=%d", apb_reset_at)) begin
            // APB resets while the data path runs: the formatter output must not change.
            while (cycle < apb_reset_at) begin
                @(posedge clk);
            end
            for (int pulse = 0; pulse < 6; pulse++) begin
                @(posedge pclk);
                apb_abandon(12'h004, 1'b1, 32'h0000000F, pulse * 3100, 20000 + pulse * 2700);
                presetn = 1'b1;
                apb_access("first_after_apb", 12'h004, 1'b0, 32'd0, 1'b1);
                apb_access("normal", 12'h408 + 12'h100 * pulse[1:0], 1'b1, 32'h1000 + pulse);
                apb_access("normal", 12'h408 + 12'h100 * pulse[1:0], 1'b0, 32'd0);
                wait_pclk(37 * pulse);
            end
        end
        while (cycle < cycles) begin
            @(posedge clk);
        end
        read_status();
    endtask

    task automatic run_bridge();
        logic [11:0] lane_address;

        // plain accesses, errors and the register rules
        apb_access("normal", 12'h000, 1'b0, 32'd0);
        apb_access("normal", 12'h004, 1'b1, 32'hFFFFFFF5);
        apb_access("normal", 12'h004, 1'b0, 32'd0);
        apb_access("normal", 12'h008, 1'b1, 32'h000003E1);
        apb_access("normal", 12'h00C, 1'b1, 32'h12345678);
        apb_access("normal", 12'h00C, 1'b0, 32'd0);
        apb_access("normal", 12'h000, 1'b1, 32'hFFFFFFFF);
        apb_access("normal", 12'h020, 1'b1, 32'hFFFFFFFF);
        apb_access("normal", 12'h034, 1'b1, 32'hFFFFFFFF);
        apb_access("normal", 12'h07C, 1'b0, 32'd0);
        apb_access("normal", 12'h080, 1'b0, 32'd0);
        apb_access("normal", 12'h002, 1'b1, 32'h0);
        apb_access("normal", 12'h3FC, 1'b0, 32'd0);
        apb_access("normal", 12'h47D, 1'b0, 32'd0);
        apb_access("normal", 12'h480, 1'b1, 32'h5);
        apb_access("normal", 12'h800, 1'b0, 32'd0);
        apb_access("normal", 12'hFFC, 1'b1, 32'd1);
        for (int lane = 0; lane < 4; lane++) begin
            lane_address = 12'h400 + 12'h100 * lane[1:0];
            apb_access("normal", lane_address + 12'h010, 1'b1, 32'hA5000000 + lane);
            apb_access("normal", lane_address + 12'h07C, 1'b1, 32'h5A000000 + lane);
        end
        for (int lane = 0; lane < 4; lane++) begin
            lane_address = 12'h400 + 12'h100 * lane[1:0];
            apb_access("normal", lane_address + 12'h010, 1'b0, 32'd0);
            apb_access("normal", lane_address + 12'h07C, 1'b0, 32'd0);
        end
        read_status();

        // core reset alone, arriving at every point of an access
        for (int step = 0; step < 40; step++) begin
            apb_access("normal", 12'h004, 1'b1, 32'h00000003);
            apb_access("normal", 12'h510, 1'b1, 32'h00C0FFEE);
            fork
                apb_access("core_reset_hit", (step % 2) ? 12'h510 : 12'h004, step % 3 == 0, 32'h00000009);
                begin
                    #(step * 9000 + 3000);
                    rst_n = 1'b0;
                    $display("CORE_RESET %0t", $time);
                    if (step % 4 == 0) begin
                        fork
                            hold_first_stage_core();
                        join_none
                    end
                    #(step % 4 == 0 ? 48000 : 90000);
                    rst_n = 1'b1;
                end
            join
            apb_access("first_after_core", 12'h510, 1'b0, 32'd0, 1'b1);
            wait_pclk(8);
            apb_access("after_core", 12'h004, 1'b0, 32'd0);
            apb_access("after_core", 12'h510, 1'b0, 32'd0);
        end

        // accesses while the core is held in reset, then in the first cycle after its release
        for (int step = 0; step < 8; step++) begin
            apb_access("normal", 12'h008, 1'b1, 32'h000001F0 + step);
            @(posedge pclk);
            rst_n = 1'b0;
            $display("CORE_RESET %0t", $time);
            wait_pclk(6);
            apb_access("during_core", 12'h008, 1'b1, 32'h000003FF);
            apb_access("during_core", 12'h608, 1'b0, 32'd0);
            #(step * 2500 + 1000);
            rst_n = 1'b1;
            apb_access("first_after_core", (step % 2) ? 12'h008 : 12'h704, 1'b0, 32'd0, 1'b1);
            wait_pclk(8);
            apb_access("after_core", 12'h008, 1'b0, 32'd0);
        end

        // APB reset alone, arriving at every point of an access, with accesses in the first cycle after it
        for (int step = 0; step < 40; step++) begin
            lane_address = 12'h400 + 12'h100 * step[1:0];
            apb_access("normal", 12'h00C, 1'b1, 32'hC0DE0000 + step);
            @(posedge pclk);
            if (step % 5 == 2) begin
                fork
                    begin
                        @(negedge presetn);
                        hold_first_stage_apb();
                    end
                join_none
            end
            apb_abandon((step % 2) ? 12'h00C : lane_address + 12'h020, 1'b1, 32'h00BAD000 + step,
                        step * 2300, (step % 3 == 0) ? 20000 : 20000 + step * 1300);
            if (step % 4 == 1) begin
                // release just before a pclk edge, so the setup phase falls in the synchronizer's reset
                @(negedge pclk);
                #(PCLK_HALF - 500);
            end
            presetn = 1'b1;
            apb_access("first_after_apb", (step % 2) ? 12'h00C : lane_address + 12'h020, 1'b0, 32'd0, 1'b1);
            apb_access("normal", 12'h00C, 1'b0, 32'd0);
            apb_access("normal", lane_address + 12'h020, 1'b0, 32'd0);
        end
        read_status();
    endtask

    // MAIN
    string scenario;

    initial begin
        for (int i = 0; i < MAX_CYCLES; i++) begin
            ready_pattern[i] = 1'b1;
        end
        if ($value$plusargs("stimulus=%s", stimulus)) begin
            if (!$value$plusargs("ready_cycles=%d", ready_cycles)) begin
                ready_cycles = 0;
            end
            if (ready_cycles > 0) begin
                $readmemh({stimulus, "/ready.hex"}, ready_pattern, 0, ready_cycles - 1);
            end
        end
        if (!$value$plusargs("scenario=%s", scenario)) begin
            scenario = "data";
        end

        // both resets fall after time zero, so that the flops see an edge
        #(1);
        rst_n = 1'b0;
        presetn = 1'b0;
        #(20000);
        presetn = 1'b1;
        #(13000);
        rst_n = 1'b1;
        wait (core_up);
        @(posedge pclk);

        if (scenario == "bridge") begin
            run_bridge();
        end else begin
            run_data();
        end

        $display("AFE_ERRORS %0d", afe_errors);
        $display("APB_RESET_ERRORS %0d", apb_reset_errors);
        $display("END %0d", cycle);
        $finish;
    end

    initial begin
        #(64'd4000000000);
        $display("WATCHDOG");
        $finish;
    end

endmodule
