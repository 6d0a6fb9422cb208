// Core clock side of the register bridge.
module rdc_bridge_core (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        apb_running,     // APB reset synchronizer output
    input  wire        request_toggle,
    input  wire        request_write,
    input  wire        request_lane,
    input  wire [1:0]  request_index,
    input  wire [4:0]  request_offset,
    input  wire [31:0] request_wdata,
    output reg         answer_toggle,
    output reg  [31:0] answer_rdata,
    output reg         bus_req,
    output reg         bus_write,
    output reg         bus_lane,
    output reg  [1:0]  bus_index,
    output reg  [4:0]  bus_offset,
    output reg  [31:0] bus_wdata,
    input  wire        bus_done,
    input  wire [31:0] bus_rdata
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] ISSUE = 2'd1;
    localparam [1:0] BUSY = 2'd2;

    reg  [1:0]  state;
    reg  [1:0]  request_delay;
    reg  [3:0]  flush;          // synchronizer stages refilled since this domain's reset
    reg         armed;
    reg         orphan;         // the APB side was reset while this transfer was under way

    wire        apb_sync;
    wire        request_sync;
    wire [40:0] request_fields;
    wire        request_seen;
    wire        apb_in_reset;
    wire        pending;
    wire        flushed;

    // CROSSINGS FROM PCLK
    rdc_sync2 #(.WIDTH(1)) u_apb_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (apb_running),
        .q     (apb_sync)
    );

    rdc_sync2 #(.WIDTH(1)) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request_toggle),
        .q     (request_sync)
    );

    rdc_sync2 #(.WIDTH(41)) u_request_fields_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({request_write, request_lane, request_index, request_offset, request_wdata}),
        .q     (request_fields)
    );

    // The request toggle runs two flops behind the APB reset indication, so a toggle that an APB reset
    // flips is always seen after the indication and is ignored.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_delay <= 2'd0;
            flush <= 4'd0;
        end else begin
            request_delay <= {request_delay[0], request_sync};
            flush <= {flush[2:0], 1'b1};
        end
    end

    assign request_seen = request_delay[1];
    assign apb_in_reset = ~apb_sync;
    assign pending = (request_seen != answer_toggle);
    assign flushed = flush[3];

    // ARMING
    // After a core reset the APB side may still show the toggle of an access it has already failed.
    // Requests are taken only once the toggles have been seen equal, after the APB side cleared its own.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
        end else if (flushed && !pending) begin
            armed <= 1'b1;
        end
    end

    // TRANSFER
    // The fields are taken one cycle before the bus request, so a field that an APB reset cleared
    // during the capture is caught by the indication in the next cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            answer_toggle <= 1'b0;
            answer_rdata <= 32'd0;
            bus_req <= 1'b0;
            bus_write <= 1'b0;
            bus_lane <= 1'b0;
            bus_index <= 2'd0;
            bus_offset <= 5'd0;
            bus_wdata <= 32'd0;
            orphan <= 1'b0;
        end else begin
            bus_req <= 1'b0;
            case (state)
                IDLE: begin
                    if (apb_in_reset) begin
                        answer_toggle <= 1'b0;
                    end else if (armed && pending) begin
                        {bus_write, bus_lane, bus_index, bus_offset, bus_wdata} <= request_fields;
                        state <= ISSUE;
                    end
                end
                ISSUE: begin
                    if (apb_in_reset) begin
                        answer_toggle <= 1'b0;
                        state <= IDLE;
                    end else begin
                        bus_req <= 1'b1;
                        orphan <= 1'b0;
                        state <= BUSY;
                    end
                end
                default: begin
                    if (apb_in_reset) begin
                        orphan <= 1'b1;
                    end
                    if (bus_done) begin
                        if (orphan || apb_in_reset) begin
                            answer_toggle <= 1'b0;
                        end else begin
                            answer_rdata <= bus_rdata;
                            answer_toggle <= ~answer_toggle;
                        end
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule
