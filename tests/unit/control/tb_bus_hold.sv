// Register bus master and APB slave: the fields they pass on hold between the strobes that carry them.
`timescale 1ns/1ps

module tb_bus_hold;

    localparam int TRANSFERS = 400;
    parameter real CLK_HALF_PERIOD = 3.675;

    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b1;

    always #(CLK_HALF_PERIOD) clk = ~clk;
    always #10.0 pclk = ~pclk;

    // The run script fails a run whose measured clk period is not the one it asked for.
    realtime clk_edge;

    initial begin
        @(posedge clk);
        clk_edge = $realtime;
        @(posedge clk);
        $display("clk period %.3f ns", $realtime - clk_edge);
    end

    int errors = 0;

    task automatic report(input string text);
        errors++;
        if (errors <= 8)
            $display("%0t: %s", $time, text);
    endtask

    // REGISTER BUS MASTER
    logic         bus_req = 1'b0;
    logic         bus_write;
    logic         bus_lane;
    logic [1:0]   bus_index;
    logic [4:0]   bus_offset;
    logic [31:0]  bus_wdata;
    logic         bus_done;
    logic [31:0]  bus_rdata;
    logic [3:0]   rb_req;
    logic         rb_write;
    logic [7:0]   rb_addr;
    logic [31:0]  rb_wdata;
    logic [127:0] rb_rdata = '0;
    logic [3:0]   rb_ack = 4'd0;
    logic [3:0]   lane_en;
    logic [9:0]   sector_words;
    logic [31:0]  sync_pattern;

    rdc_regbus regbus (
        .clk          (clk),
        .rst_n        (rst_n),
        .bus_req      (bus_req),
        .bus_write    (bus_write),
        .bus_lane     (bus_lane),
        .bus_index    (bus_index),
        .bus_offset   (bus_offset),
        .bus_wdata    (bus_wdata),
        .bus_done     (bus_done),
        .bus_rdata    (bus_rdata),
        .rb_req       (rb_req),
        .rb_write     (rb_write),
        .rb_addr      (rb_addr),
        .rb_wdata     (rb_wdata),
        .rb_rdata     (rb_rdata),
        .rb_ack       (rb_ack),
        .lane_en      (lane_en),
        .sector_words (sector_words),
        .sync_pattern (sync_pattern),
        .overflow     (4'd0),
        .missing      (4'd0),
        .sector_done  (1'b0),
        .transfer     (1'b0),
        .skew         (56'd0)
    );

    // Each lane answers its request one to four cycles later.
    int delay [4] = '{default: 0};

    always @(posedge clk) begin
        for (int lane = 0; lane < 4; lane++) begin
            rb_ack[lane] <= 1'b0;
            if (rb_req[lane]) begin
                delay[lane] <= $urandom_range(1, 4);
            end else if (delay[lane] == 1) begin
                rb_rdata[32 * lane +: 32] <= $urandom;
                rb_ack[lane] <= 1'b1;
                delay[lane] <= 0;
            end else if (delay[lane] > 1) begin
                delay[lane] <= delay[lane] - 1;
            end
        end
    end

    logic        rb_write_last;
    logic [7:0]  rb_addr_last;
    logic [31:0] rb_wdata_last;
    logic [40:0] issued;
    int          lane_requests = 0;

    always @(negedge clk) begin
        if (rst_n) begin
            if (rb_req == 4'd0) begin
                if ({rb_write, rb_addr, rb_wdata} !== {rb_write_last, rb_addr_last, rb_wdata_last})
                    report($sformatf("lane bus fields moved with no request: write %b address %h data %h",
                                     rb_write, rb_addr, rb_wdata));
            end else begin
                lane_requests++;
                if ({rb_write, rb_addr, rb_wdata} !== issued)
                    report($sformatf("lane request carries write %b address %h data %h, issued %h", rb_write,
                                     rb_addr, rb_wdata, issued));
            end
        end
        rb_write_last = rb_write;
        rb_addr_last = rb_addr;
        rb_wdata_last = rb_wdata;
    end

    task automatic bus_transfer();
        repeat ($urandom_range(0, 5)) @(posedge clk);
        #1.0;
        bus_write = $urandom_range(0, 1);
        bus_lane = $urandom_range(0, 3) != 0;
        bus_index = $urandom_range(0, 3);
        bus_offset = $urandom_range(0, 31);
        bus_wdata = $urandom;
        issued = {bus_write, 1'b0, bus_offset, 2'b00, bus_wdata};
        bus_req = 1'b1;
        @(posedge clk);
        #1.0;
        bus_req = 1'b0;
        bus_write = $urandom_range(0, 1);
        bus_wdata = $urandom;
        while (!bus_done) @(posedge clk);
    endtask

    // APB SLAVE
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
    logic        answer_toggle = 1'b0;
    logic [31:0] answer_rdata = '0;

    rdc_apb_slave apb (
        .pclk           (pclk),
        .rst_n          (rst_n),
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
        .core_running   (1'b1),
        .answer_toggle  (answer_toggle),
        .answer_rdata   (answer_rdata)
    );

    // The core answers a few cycles after it sees the toggle.
    always @(posedge pclk) begin
        if (request_toggle != answer_toggle) begin
            repeat ($urandom_range(2, 6)) @(posedge pclk);
            answer_rdata <= $urandom;
            answer_toggle <= request_toggle;
        end
    end

    logic [40:0] request_last;
    logic        toggle_last;
    int          toggles = 0;

    wire [40:0] request_fields = {request_write, request_lane, request_index, request_offset, request_wdata};

    always @(negedge pclk) begin
        if (rst_n) begin
            if (request_toggle === toggle_last) begin
                if (request_fields !== request_last)
                    report($sformatf("APB request fields moved with no toggle: %h, before %h", request_fields,
                                     request_last));
            end else begin
                toggles++;
            end
        end
        request_last = request_fields;
        toggle_last = request_toggle;
    end

    // Between accesses the address, direction and data are left at random values, as APB allows.
    task automatic apb_transfer();
        logic [1:0] index;
        logic [4:0] offset;
        repeat ($urandom_range(0, 4)) begin
            @(posedge pclk);
            #1.0;
            apb_addr = $urandom;
            apb_write = $urandom_range(0, 1);
            apb_wdata = $urandom;
        end
        @(posedge pclk);
        #1.0;
        index = $urandom_range(0, 3);
        offset = $urandom_range(0, 31);
        apb_addr = ($urandom_range(0, 3) != 0) ? {2'b01, index, 1'b0, offset, 2'b00} : {5'd0, offset, 2'b00};
        apb_write = $urandom_range(0, 1);
        apb_wdata = $urandom;
        apb_sel = 1'b1;
        @(posedge pclk);
        #1.0;
        apb_enable = 1'b1;
        @(posedge pclk);
        while (!apb_ready) @(posedge pclk);
        #1.0;
        apb_sel = 1'b0;
        apb_enable = 1'b0;
    endtask

    // SEQUENCE
    initial begin
        #1.0;
        rst_n = 1'b0;
        #50.0;
        rst_n = 1'b1;
        fork
            repeat (TRANSFERS) bus_transfer();
            repeat (TRANSFERS) apb_transfer();
        join
        $display("%0d lane requests, %0d APB request toggles", lane_requests, toggles);
        if (lane_requests == 0 || toggles == 0)
            $display("FAIL: no request to judge");
        else if (errors != 0)
            $display("FAIL: %0d fields moved", errors);
        else
            $display("PASS");
        $finish;
    end

    initial begin
        #2ms;
        $display("FAIL: watchdog");
        $finish;
    end

endmodule
