// APB bridge against APB resets of the shortest allowed length that meet a request on its way to the core clock.
`timescale 1ns/1ps

module tb_bridge_reset;

    localparam int TRIALS = 1500;
    localparam int PATIENCE = 200;      // pclk cycles an undisturbed access may take
    parameter real CLK_HALF_PERIOD = 3.675;

    // CLOCKS AND RESETS
    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b1;
    logic presetn = 1'b1;

    always #(CLK_HALF_PERIOD) clk = ~clk;

    initial begin
        #1.3;
        forever #10.0 pclk = ~pclk;
    end

    // The run script fails a run whose measured clk period is not the one it asked for.
    realtime clk_edge;

    initial begin
        @(posedge clk);
        clk_edge = $realtime;
        @(posedge clk);
        $display("clk period %.3f ns", $realtime - clk_edge);
    end

    wire core_rst_n;
    wire apb_rst_n;

    rdc_reset_sync core_reset (
        .clk         (clk),
        .async_rst_n (rst_n),
        .test_mode   (1'b0),
        .sync_rst_n  (core_rst_n)
    );

    rdc_reset_sync apb_reset (
        .clk         (pclk),
        .async_rst_n (presetn),
        .test_mode   (1'b0),
        .sync_rst_n  (apb_rst_n)
    );

    int errors = 0;

    task automatic report(input string text);
        errors++;
        if (errors <= 8)
            $display("%0t: %s", $time, text);
    endtask

    // BRIDGE
    logic [11:0] apb_addr = '0;
    logic        apb_sel = 1'b0;
    logic        apb_enable = 1'b0;
    logic        apb_write = 1'b0;
    logic [31:0] apb_wdata = '0;
    logic [31:0] apb_rdata;
    logic        apb_ready;
    logic        apb_slverr;
    logic        request_toggle;
    logic        request_write;
    logic        request_lane;
    logic [1:0]  request_index;
    logic [4:0]  request_offset;
    logic [31:0] request_wdata;
    logic        answer_toggle;
    logic [31:0] answer_rdata;
    logic        bus_req;
    logic        bus_write;
    logic        bus_lane;
    logic [1:0]  bus_index;
    logic [4:0]  bus_offset;
    logic [31:0] bus_wdata;
    logic        bus_done = 1'b0;
    logic [31:0] bus_rdata = '0;

    rdc_apb_slave apb (
        .pclk           (pclk),
        .rst_n          (apb_rst_n),
        .apb_addr       (apb_addr),
        .apb_sel        (apb_sel),
        .apb_enable     (apb_enable),
        .apb_write      (apb_write),
        .apb_wdata      (apb_wdata),
        .apb_rdata      (apb_rdata),
        .apb_ready      (apb_ready),
        .apb_slverr     (apb_slverr),
        .request_toggle (request_toggle),
        .request_write  (request_write),
        .request_lane   (request_lane),
        .request_index  (request_index),
        .request_offset (request_offset),
        .request_wdata  (request_wdata),
        .core_running   (core_rst_n),
        .answer_toggle  (answer_toggle),
        .answer_rdata   (answer_rdata)
    );

    rdc_bridge_core bridge (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .apb_running    (apb_rst_n),
        .request_toggle (request_toggle),
        .request_write  (request_write),
        .request_lane   (request_lane),
        .request_index  (request_index),
        .request_offset (request_offset),
        .request_wdata  (request_wdata),
        .answer_toggle  (answer_toggle),
        .answer_rdata   (answer_rdata),
        .bus_req        (bus_req),
        .bus_write      (bus_write),
        .bus_lane       (bus_lane),
        .bus_index      (bus_index),
        .bus_offset     (bus_offset),
        .bus_wdata      (bus_wdata),
        .bus_done       (bus_done),
        .bus_rdata      (bus_rdata)
    );

    // REGISTER BUS
    // The bus answers one to four cycles after the request, reads with fresh random data.
    int          bus_wait = 0;
    logic [31:0] answered;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bus_done <= 1'b0;
            bus_wait <= 0;
        end else begin
            bus_done <= 1'b0;
            if (bus_req) begin
                bus_wait <= $urandom_range(1, 4);
            end else if (bus_wait == 1) begin
                bus_done <= 1'b1;
                bus_rdata <= bus_write ? 32'd0 : $urandom;
                bus_wait <= 0;
            end else if (bus_wait > 1) begin
                bus_wait <= bus_wait - 1;
            end
        end
    end

    always @(posedge clk) begin
        if (bus_done)
            answered <= bus_rdata;
    end

    // ANSWER TOGGLE
    // The bench keeps its own two-flop copy of the APB reset indication. While it is active and no register bus
    // transfer is under way, the next edge must clear the answer toggle. The toggle rises only to answer a transfer.
    logic [1:0] indication_stages;
    logic       in_flight;
    int         clears_checked = 0;
    int         clears_at_issue = 0;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            indication_stages <= 2'b00;
            in_flight <= 1'b0;
        end else begin
            indication_stages <= {indication_stages[0], apb_rst_n};
            if (bus_req)
                in_flight <= 1'b1;
            else if (bus_done)
                in_flight <= 1'b0;
        end
    end

    wire apb_indicated = core_rst_n && !indication_stages[1];
    wire transfer_open = (in_flight || bus_req) && !bus_done;

    // Inputs of the edge are taken just before it, and the toggle just after it.
    logic must_clear;
    logic toggle_before;
    logic done_before;

    always @(posedge clk) begin
        must_clear = apb_indicated && !transfer_open;
        toggle_before = answer_toggle;
        done_before = bus_done;
        if (must_clear && toggle_before && bridge.state == 2'd1)
            clears_at_issue++;
        #0.5;
        if (core_rst_n) begin
            if (must_clear) begin
                clears_checked++;
                if (answer_toggle !== 1'b0)
                    report("answer toggle not cleared in the cycle after the APB reset indication");
            end
            if (!toggle_before && answer_toggle === 1'b1 && !done_before)
                report("answer toggle rose with no register bus transfer finished");
        end
    end

    // APB MASTER
    // The master gives an access up when presetn falls. Accesses that complete must return the bus's answer.
    int completed = 0;
    int abandoned = 0;
    int resets = 0;

    task automatic apb_access();
        logic [1:0] index;
        logic [4:0] offset;
        int         waited;
        @(posedge pclk);
        #1.0;
        if (!presetn)
            return;
        index = $urandom_range(0, 3);
        offset = $urandom_range(0, 31);
        apb_addr = ($urandom_range(0, 3) != 0) ? {2'b01, index, 1'b0, offset, 2'b00} : {5'd0, offset, 2'b00};
        apb_write = $urandom_range(0, 1);
        apb_wdata = $urandom;
        apb_sel = 1'b1;
        @(posedge pclk or negedge presetn);
        if (presetn) begin
            #1.0;
            apb_enable = 1'b1;
            waited = 0;
            forever begin
                @(posedge pclk or negedge presetn);
                if (!presetn || apb_ready)
                    break;
                waited++;
                if (waited > PATIENCE) begin
                    report($sformatf("access to %h had no apb_ready after %0d cycles", apb_addr, PATIENCE));
                    break;
                end
            end
        end
        if (!presetn) begin
            abandoned++;
        end else if (apb_ready) begin
            completed++;
            if (apb_slverr)
                report($sformatf("access to %h ended with apb_slverr", apb_addr));
            else if (apb_rdata !== answered)
                report($sformatf("access to %h returned %h, the bus answered %h", apb_addr, apb_rdata, answered));
        end
        #1.0;
        apb_sel = 1'b0;
        apb_enable = 1'b0;
    endtask

    // APB RESET
    // Half the pulses last one pclk period, the shortest allowed, and each falls 0 to 45 ns after the request
    // toggle, which spans the cycle where the core side issues the transfer.
    task automatic apb_reset_pulse();
        real delay;
        real length;
        @(request_toggle);
        delay = $urandom_range(0, 450) / 10.0;
        length = ($urandom_range(0, 1) != 0) ? 20.0 : $urandom_range(200, 1000) / 10.0;
        #(delay);
        presetn = 1'b0;
        resets++;
        #(length);
        presetn = 1'b1;
    endtask

    // SEQUENCE
    initial begin
        #2.0;
        rst_n = 1'b0;
        presetn = 1'b0;
        #60.0;
        presetn = 1'b1;
        rst_n = 1'b1;
        repeat (8) @(posedge pclk);
        for (int trial = 0; trial < TRIALS; trial++) begin
            if ($urandom_range(0, 2) == 0) begin
                fork
                    apb_access();
                    apb_reset_pulse();
                join
                repeat ($urandom_range(1, 6)) @(posedge pclk);
            end else begin
                apb_access();
            end
        end
        $display("%0d accesses completed, %0d abandoned, %0d APB resets", completed, abandoned, resets);
        $display("%0d cycles with the clear due, %0d of them with the toggle high in the issue cycle", clears_checked,
                 clears_at_issue);
        if (clears_at_issue == 0)
            $display("FAIL: no APB reset met a transfer being issued with the toggle high");
        else if (errors != 0)
            $display("FAIL: %0d errors", errors);
        else
            $display("PASS");
        $finish;
    end

    initial begin
        #5ms;
        $display("FAIL: watchdog");
        $finish;
    end

endmodule
