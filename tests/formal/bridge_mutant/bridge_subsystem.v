// APB slave and core side of the register bridge with both reset synchronizers, as connected at the top.
module bridge_subsystem (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pclk,
    input  wire        presetn,
    input  wire        test_mode,
    input  wire [11:0] apb_addr,
    input  wire        apb_sel,
    input  wire        apb_enable,
    input  wire        apb_write,
    input  wire [31:0] apb_wdata,
    output wire [31:0] apb_rdata,
    output wire        apb_ready,
    output wire        apb_slverr,
    output wire        core_rst_n,
    output wire        bus_req,
    output wire        bus_write,
    output wire        bus_lane,
    output wire [1:0]  bus_index,
    output wire [4:0]  bus_offset,
    output wire [31:0] bus_wdata,
    input  wire        bus_done,
    input  wire [31:0] bus_rdata
);

    wire        apb_rst_n;
    wire        request_toggle;
    wire        request_write;
    wire        request_lane;
    wire [1:0]  request_index;
    wire [4:0]  request_offset;
    wire [31:0] request_wdata;
    wire        answer_toggle;
    wire [31:0] answer_rdata;

    // RESET SYNCHRONIZERS
    rdc_reset_sync u_core_reset (
        .clk         (clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (core_rst_n)
    );

    rdc_reset_sync u_apb_reset (
        .clk         (pclk),
        .async_rst_n (presetn),
        .test_mode   (test_mode),
        .sync_rst_n  (apb_rst_n)
    );

    // BRIDGE
    rdc_apb_slave u_apb (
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

    rdc_bridge_core u_bridge (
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

endmodule
