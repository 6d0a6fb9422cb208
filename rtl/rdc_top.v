// Top level of the four-lane read channel.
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

    // RESETS
    wire         core_rst_n;
    wire         apb_rst_n;

    // LANE PORTS
    wire [7:0]   smp_data [0:3];
    wire [11:0]  lane_gain [0:3];
    wire [11:0]  lane_offset [0:3];
    wire [3:0]   xt_north_dec [0:3];    // level sent north by lane k
    wire         xt_north_stb [0:3];
    wire [3:0]   xt_south_dec [0:3];    // level sent south by lane k
    wire         xt_south_stb [0:3];
    wire [7:0]   scan_chain [0:3];
    wire [3:0]   det_bit;
    wire [3:0]   det_valid;
    wire [3:0]   dsk_valid;
    wire [127:0] dsk_data;
    wire [127:0] rb_rdata;
    wire [3:0]   rb_ack;

    // MERGE
    wire [3:0]   mark;
    wire [59:0]  mark_position;
    wire [59:0]  count;
    wire [3:0]   bit_valid;
    wire         queue_valid;
    wire [3:0]   queue_present;
    wire [59:0]  queue_position;
    wire         queue_pop;
    wire [3:0]   missing;
    wire [55:0]  skew;
    wire [3:0]   mark_load;
    wire [55:0]  mark_pos;
    wire [3:0]   dsk_req;
    wire [8:0]   dsk_word;
    wire [3:0]   overflow;
    wire         sector_done;
    wire         head_valid;
    wire [1:0]   head_lane;
    wire [31:0]  head_data;
    wire         fifo_pop;
    wire         transfer;

    // REGISTERS
    wire [3:0]   lane_en;
    wire [9:0]   sector_words;
    wire [31:0]  sync_pattern;
    wire         request_toggle;
    wire         request_write;
    wire         request_lane;
    wire [1:0]   request_index;
    wire [4:0]   request_offset;
    wire [31:0]  request_wdata;
    wire         answer_toggle;
    wire [31:0]  answer_rdata;
    wire         bus_req;
    wire         bus_write;
    wire         bus_lane;
    wire [1:0]   bus_index;
    wire [4:0]   bus_offset;
    wire [31:0]  bus_wdata;
    wire         bus_done;
    wire [31:0]  bus_rdata;
    wire [3:0]   rb_req;
    wire         rb_write;
    wire [7:0]   rb_addr;
    wire [31:0]  rb_wdata;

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

    // LANE RESETS
    // Each lane's reset comes from a register of its own, because the core reset alone fans out to over 2,000
    // registers across the die and misses the recovery check at the farthest lane.
    wire [3:0] lane_rst_n;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane_reset
            rdc_reset_copy u_copy (
                .clk          (clk),
                .source_rst_n (core_rst_n),
                .test_mode    (test_mode),
                .copy_rst_n   (lane_rst_n[lane])
            );
        end
    endgenerate

    // AFE PORTS
    rdc_afe_port u_afe0 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .afe_sample  (afe_sample[7:0]),
        .smp_data    (smp_data[0]),
        .lane_gain   (lane_gain[0]),
        .lane_offset (lane_offset[0]),
        .afe_gain    (afe_gain[11:0]),
        .afe_offset  (afe_offset[11:0])
    );

    rdc_afe_port u_afe1 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .afe_sample  (afe_sample[15:8]),
        .smp_data    (smp_data[1]),
        .lane_gain   (lane_gain[1]),
        .lane_offset (lane_offset[1]),
        .afe_gain    (afe_gain[23:12]),
        .afe_offset  (afe_offset[23:12])
    );

    rdc_afe_port u_afe2 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .afe_sample  (afe_sample[23:16]),
        .smp_data    (smp_data[2]),
        .lane_gain   (lane_gain[2]),
        .lane_offset (lane_offset[2]),
        .afe_gain    (afe_gain[35:24]),
        .afe_offset  (afe_offset[35:24])
    );

    rdc_afe_port u_afe3 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .afe_sample  (afe_sample[31:24]),
        .smp_data    (smp_data[3]),
        .lane_gain   (lane_gain[3]),
        .lane_offset (lane_offset[3]),
        .afe_gain    (afe_gain[47:36]),
        .afe_offset  (afe_offset[47:36])
    );

    // LANES
    // The decision links run lane to lane with no flop between, and the outer lanes' missing neighbors are tied low.
    rdc_lane u_lane0 (
        .clk         (clk),
        .rst_n       (lane_rst_n[0]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .smp_data    (smp_data[0]),
        .afe_gain    (lane_gain[0]),
        .afe_offset  (lane_offset[0]),
        .xtn_dec_in  (4'd0),
        .xtn_stb_in  (1'b0),
        .xtn_dec_out (xt_north_dec[0]),
        .xtn_stb_out (xt_north_stb[0]),
        .xts_dec_in  (xt_north_dec[1]),
        .xts_stb_in  (xt_north_stb[1]),
        .xts_dec_out (xt_south_dec[0]),
        .xts_stb_out (xt_south_stb[0]),
        .scan_in     (scan_in[7:0]),
        .scan_out    (scan_chain[0]),
        .det_bit     (det_bit[0]),
        .det_valid   (det_valid[0]),
        .mark_pos    (mark_pos[13:0]),
        .mark_load   (mark_load[0]),
        .dsk_req     (dsk_req[0]),
        .dsk_word    (dsk_word),
        .dsk_data    (dsk_data[31:0]),
        .dsk_valid   (dsk_valid[0]),
        .rb_req      (rb_req[0]),
        .rb_write    (rb_write),
        .rb_addr     (rb_addr),
        .rb_wdata    (rb_wdata),
        .rb_rdata    (rb_rdata[31:0]),
        .rb_ack      (rb_ack[0])
    );

    rdc_lane u_lane1 (
        .clk         (clk),
        .rst_n       (lane_rst_n[1]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .smp_data    (smp_data[1]),
        .afe_gain    (lane_gain[1]),
        .afe_offset  (lane_offset[1]),
        .xtn_dec_in  (xt_south_dec[0]),
        .xtn_stb_in  (xt_south_stb[0]),
        .xtn_dec_out (xt_north_dec[1]),
        .xtn_stb_out (xt_north_stb[1]),
        .xts_dec_in  (xt_north_dec[2]),
        .xts_stb_in  (xt_north_stb[2]),
        .xts_dec_out (xt_south_dec[1]),
        .xts_stb_out (xt_south_stb[1]),
        .scan_in     (scan_chain[0]),
        .scan_out    (scan_chain[1]),
        .det_bit     (det_bit[1]),
        .det_valid   (det_valid[1]),
        .mark_pos    (mark_pos[27:14]),
        .mark_load   (mark_load[1]),
        .dsk_req     (dsk_req[1]),
        .dsk_word    (dsk_word),
        .dsk_data    (dsk_data[63:32]),
        .dsk_valid   (dsk_valid[1]),
        .rb_req      (rb_req[1]),
        .rb_write    (rb_write),
        .rb_addr     (rb_addr),
        .rb_wdata    (rb_wdata),
        .rb_rdata    (rb_rdata[63:32]),
        .rb_ack      (rb_ack[1])
    );

    rdc_lane u_lane2 (
        .clk         (clk),
        .rst_n       (lane_rst_n[2]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .smp_data    (smp_data[2]),
        .afe_gain    (lane_gain[2]),
        .afe_offset  (lane_offset[2]),
        .xtn_dec_in  (xt_south_dec[1]),
        .xtn_stb_in  (xt_south_stb[1]),
        .xtn_dec_out (xt_north_dec[2]),
        .xtn_stb_out (xt_north_stb[2]),
        .xts_dec_in  (xt_north_dec[3]),
        .xts_stb_in  (xt_north_stb[3]),
        .xts_dec_out (xt_south_dec[2]),
        .xts_stb_out (xt_south_stb[2]),
        .scan_in     (scan_chain[1]),
        .scan_out    (scan_chain[2]),
        .det_bit     (det_bit[2]),
        .det_valid   (det_valid[2]),
        .mark_pos    (mark_pos[41:28]),
        .mark_load   (mark_load[2]),
        .dsk_req     (dsk_req[2]),
        .dsk_word    (dsk_word),
        .dsk_data    (dsk_data[95:64]),
        .dsk_valid   (dsk_valid[2]),
        .rb_req      (rb_req[2]),
        .rb_write    (rb_write),
        .rb_addr     (rb_addr),
        .rb_wdata    (rb_wdata),
        .rb_rdata    (rb_rdata[95:64]),
        .rb_ack      (rb_ack[2])
    );

    rdc_lane u_lane3 (
        .clk         (clk),
        .rst_n       (lane_rst_n[3]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .smp_data    (smp_data[3]),
        .afe_gain    (lane_gain[3]),
        .afe_offset  (lane_offset[3]),
        .xtn_dec_in  (xt_south_dec[2]),
        .xtn_stb_in  (xt_south_stb[2]),
        .xtn_dec_out (xt_north_dec[3]),
        .xtn_stb_out (xt_north_stb[3]),
        .xts_dec_in  (4'd0),
        .xts_stb_in  (1'b0),
        .xts_dec_out (xt_south_dec[3]),
        .xts_stb_out (xt_south_stb[3]),
        .scan_in     (scan_chain[2]),
        .scan_out    (scan_chain[3]),
        .det_bit     (det_bit[3]),
        .det_valid   (det_valid[3]),
        .mark_pos    (mark_pos[55:42]),
        .mark_load   (mark_load[3]),
        .dsk_req     (dsk_req[3]),
        .dsk_word    (dsk_word),
        .dsk_data    (dsk_data[127:96]),
        .dsk_valid   (dsk_valid[3]),
        .rb_req      (rb_req[3]),
        .rb_write    (rb_write),
        .rb_addr     (rb_addr),
        .rb_wdata    (rb_wdata),
        .rb_rdata    (rb_rdata[127:96]),
        .rb_ack      (rb_ack[3])
    );

    // SCAN
    // The top's own scan flops are stitched in after synthesis, between the lanes and the ports.
    assign scan_out[7:0] = scan_chain[3];
    assign scan_out[8] = 1'b0;

    // SYNC DETECTION
    rdc_sync_detect u_detect0 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .det_bit       (det_bit[0]),
        .det_valid     (det_valid[0]),
        .sync_pattern  (sync_pattern),
        .sector_words  (sector_words),
        .mark          (mark[0]),
        .mark_position (mark_position[14:0]),
        .count         (count[14:0]),
        .bit_valid     (bit_valid[0])
    );

    rdc_sync_detect u_detect1 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .det_bit       (det_bit[1]),
        .det_valid     (det_valid[1]),
        .sync_pattern  (sync_pattern),
        .sector_words  (sector_words),
        .mark          (mark[1]),
        .mark_position (mark_position[29:15]),
        .count         (count[29:15]),
        .bit_valid     (bit_valid[1])
    );

    rdc_sync_detect u_detect2 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .det_bit       (det_bit[2]),
        .det_valid     (det_valid[2]),
        .sync_pattern  (sync_pattern),
        .sector_words  (sector_words),
        .mark          (mark[2]),
        .mark_position (mark_position[44:30]),
        .count         (count[44:30]),
        .bit_valid     (bit_valid[2])
    );

    rdc_sync_detect u_detect3 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .det_bit       (det_bit[3]),
        .det_valid     (det_valid[3]),
        .sync_pattern  (sync_pattern),
        .sector_words  (sector_words),
        .mark          (mark[3]),
        .mark_position (mark_position[59:45]),
        .count         (count[59:45]),
        .bit_valid     (bit_valid[3])
    );

    // SECTORS AND MERGE
    rdc_skew u_skew (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .lane_en        (lane_en),
        .mark           (mark),
        .mark_position  (mark_position),
        .bit_valid      (bit_valid),
        .pop            (queue_pop),
        .queue_valid    (queue_valid),
        .queue_present  (queue_present),
        .queue_position (queue_position),
        .missing        (missing),
        .skew           (skew)
    );

    rdc_merge u_merge (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .sector_words   (sector_words),
        .queue_valid    (queue_valid),
        .queue_present  (queue_present),
        .queue_position (queue_position),
        .queue_pop      (queue_pop),
        .count          (count),
        .bit_valid      (bit_valid),
        .fifo_pop       (fifo_pop),
        .mark_load      (mark_load),
        .mark_pos       (mark_pos),
        .dsk_req        (dsk_req),
        .dsk_word       (dsk_word),
        .overflow       (overflow),
        .sector_done    (sector_done)
    );

    // FORMATTER PORT
    rdc_out_fifo u_fifo (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .dsk_valid  (dsk_valid),
        .dsk_data   (dsk_data),
        .pop        (fifo_pop),
        .head_valid (head_valid),
        .head_lane  (head_lane),
        .head_data  (head_data)
    );

    rdc_fmt_port u_fmt (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .head_valid (head_valid),
        .head_lane  (head_lane),
        .head_data  (head_data),
        .pop        (fifo_pop),
        .fmt_ready  (fmt_ready),
        .fmt_valid  (fmt_valid),
        .fmt_lane   (fmt_lane),
        .fmt_data   (fmt_data),
        .transfer   (transfer)
    );

    // APB BRIDGE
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

    rdc_regbus u_regbus (
        .clk          (clk),
        .rst_n        (core_rst_n),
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
        .overflow     (overflow),
        .missing      (missing),
        .sector_done  (sector_done),
        .transfer     (transfer),
        .skew         (skew)
    );

endmodule
