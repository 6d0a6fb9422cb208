// Register bus master to the lanes and the top registers.
module rdc_regbus (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         bus_req,
    input  wire         bus_write,
    input  wire         bus_lane,
    input  wire [1:0]   bus_index,
    input  wire [4:0]   bus_offset,
    input  wire [31:0]  bus_wdata,
    output reg          bus_done,
    output reg  [31:0]  bus_rdata,
    output reg  [3:0]   rb_req,
    output reg          rb_write,
    output reg  [7:0]   rb_addr,
    output reg  [31:0]  rb_wdata,
    input  wire [127:0] rb_rdata,       // 32 bits a lane
    input  wire [3:0]   rb_ack,
    output reg  [3:0]   lane_en,
    output reg  [9:0]   sector_words,
    output reg  [31:0]  sync_pattern,
    input  wire [3:0]   overflow,
    input  wire [3:0]   missing,
    input  wire         sector_done,
    input  wire         transfer,
    input  wire [55:0]  skew            // 14 bits a lane
);

    localparam [31:0] IDENTIFIER = 32'h52444301;

    // LANE ANSWER REGISTERS
    reg  [3:0]   ack;
    reg  [127:0] ack_rdata;
    reg          lane_busy;

    // STATUS
    reg  [7:0]   err;
    reg  [15:0]  missing_count;
    reg  [15:0]  overflow_count;
    reg  [15:0]  sector_count;
    reg  [15:0]  word_low;
    reg  [15:0]  word_high;
    reg          low_full;      // word_low is all ones, so the next word carries into word_high

    wire         top_access;
    wire         top_write;
    reg  [31:0]  read_value;
    reg  [31:0]  lane_value;
    reg  [2:0]   missing_events;
    reg  [2:0]   overflow_events;
    wire [16:0]  missing_sum;
    wire [16:0]  overflow_sum;
    wire         word_saturated;
    integer      lane;

    assign top_access = bus_req & ~bus_lane;
    assign top_write = top_access & bus_write;

    // LANE TRANSFERS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_req <= 4'd0;
            rb_write <= 1'b0;
            rb_addr <= 8'd0;
            rb_wdata <= 32'd0;
            ack <= 4'd0;
            ack_rdata <= 128'd0;
            lane_busy <= 1'b0;
        end else begin
            rb_req <= 4'd0;
            ack <= rb_ack;
            ack_rdata <= rb_rdata;
            if (bus_req && bus_lane) begin
                rb_req[bus_index] <= 1'b1;
                rb_write <= bus_write;
                rb_addr <= {1'b0, bus_offset, 2'b00};
                rb_wdata <= bus_wdata;
                lane_busy <= 1'b1;
            end else if (|ack) begin
                lane_busy <= 1'b0;
            end
        end
    end

    always @(*) begin
        lane_value = 32'd0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            lane_value = lane_value | (ack_rdata[lane*32 +: 32] & {32{ack[lane]}});
        end
    end

    // READ
    always @(*) begin
        case (bus_offset)
            5'd0: read_value = IDENTIFIER;
            5'd1: read_value = {28'd0, lane_en};
            5'd2: read_value = {22'd0, sector_words};
            5'd3: read_value = sync_pattern;
            5'd4: read_value = {24'd0, err};
            5'd5: read_value = {16'd0, missing_count};
            5'd6: read_value = {16'd0, overflow_count};
            5'd7: read_value = {16'd0, sector_count};
            5'd8: read_value = {18'd0, skew[13:0]};
            5'd9: read_value = {18'd0, skew[27:14]};
            5'd10: read_value = {18'd0, skew[41:28]};
            5'd11: read_value = {18'd0, skew[55:42]};
            5'd12: read_value = {word_high, word_low};
            default: read_value = 32'd0;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_done <= 1'b0;
            bus_rdata <= 32'd0;
        end else begin
            bus_done <= top_access | (lane_busy & (|ack));
            if (top_access) begin
                bus_rdata <= bus_write ? 32'd0 : read_value;
            end else if (lane_busy && (|ack)) begin
                bus_rdata <= lane_value;
            end
        end
    end

    // CONFIGURATION
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_en <= 4'hF;
            sector_words <= 10'd512;
            sync_pattern <= 32'h1ACFFC1D;
        end else if (top_write) begin
            if (bus_offset == 5'd1) begin
                lane_en <= bus_wdata[3:0];
            end
            if (bus_offset == 5'd2) begin
                sector_words <= bus_wdata[9:0];
            end
            if (bus_offset == 5'd3) begin
                sync_pattern <= bus_wdata;
            end
        end
    end

    // ERRORS
    // A bit that hardware sets in the cycle of its clearing write stays set.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            err <= 8'd0;
        end else if (top_write && bus_offset == 5'd4) begin
            err <= (err & ~bus_wdata[7:0]) | {missing, overflow};
        end else begin
            err <= err | {missing, overflow};
        end
    end

    // COUNTERS
    always @(*) begin
        missing_events = {2'd0, missing[0]} + {2'd0, missing[1]} + {2'd0, missing[2]} + {2'd0, missing[3]};
        overflow_events = {2'd0, overflow[0]} + {2'd0, overflow[1]} + {2'd0, overflow[2]} + {2'd0, overflow[3]};
    end

    assign missing_sum = {1'b0, missing_count} + {14'd0, missing_events};
    assign overflow_sum = {1'b0, overflow_count} + {14'd0, overflow_events};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            missing_count <= 16'd0;
            overflow_count <= 16'd0;
            sector_count <= 16'd0;
        end else begin
            if (top_write && bus_offset == 5'd5) begin
                missing_count <= 16'd0;
            end else if (missing_sum[16]) begin
                missing_count <= 16'hFFFF;
            end else begin
                missing_count <= missing_sum[15:0];
            end

            if (top_write && bus_offset == 5'd6) begin
                overflow_count <= 16'd0;
            end else if (overflow_sum[16]) begin
                overflow_count <= 16'hFFFF;
            end else begin
                overflow_count <= overflow_sum[15:0];
            end

            if (top_write && bus_offset == 5'd7) begin
                sector_count <= 16'd0;
            end else if (sector_done && sector_count != 16'hFFFF) begin
                sector_count <= sector_count + 16'd1;
            end
        end
    end

    // WORD COUNT
    // The count is split in halves with a registered carry, to keep the increment inside the cycle.
    assign word_saturated = low_full & (&word_high);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_low <= 16'd0;
            word_high <= 16'd0;
            low_full <= 1'b0;
        end else if (top_write && bus_offset == 5'd12) begin
            word_low <= 16'd0;
            word_high <= 16'd0;
            low_full <= 1'b0;
        end else if (transfer && !word_saturated) begin
            word_low <= word_low + 16'd1;
            low_full <= (word_low == 16'hFFFE);
            if (low_full) begin
                word_high <= word_high + 16'd1;
            end
        end
    end

endmodule
