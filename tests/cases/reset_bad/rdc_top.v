// A top whose formatter valid has no reset and whose APB error output is left floating.
module rdc_top (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pclk,
    input  wire        presetn,
    input  wire [31:0] afe_sample,
    output wire [47:0] afe_gain,
    output wire [47:0] afe_offset,
    output wire [31:0] fmt_data,
    output wire [1:0]  fmt_lane,
    output wire        fmt_valid,
    input  wire        fmt_ready,
    input  wire [11:0] apb_addr,
    input  wire        apb_sel,
    input  wire        apb_enable,
    input  wire        apb_write,
    input  wire [31:0] apb_wdata,
    output wire [31:0] apb_rdata,
    output wire        apb_ready,
    output wire        apb_slverr,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [8:0]  scan_in,
    output wire [8:0]  scan_out
);

    reg valid_q;
    reg ready_q;

    always @(posedge clk)
        valid_q <= valid_q & fmt_ready;

    always @(posedge pclk or negedge presetn)
        if (!presetn)
            ready_q <= 1'b0;
        else
            ready_q <= apb_sel & ~ready_q;

    assign afe_gain = {4{12'h800}};
    assign afe_offset = {4{12'h800}};
    assign fmt_data = 32'd0;
    assign fmt_lane = 2'd0;
    assign fmt_valid = valid_q;
    assign apb_rdata = 32'd0;
    assign apb_ready = ready_q;
    assign scan_out = 9'd0;

endmodule
