// APB3 slave and the pclk side of the register bridge.
module rdc_apb_slave (
    input  wire        pclk,
    input  wire        rst_n,
    input  wire [11:0] apb_addr,
    input  wire        apb_sel,
    input  wire        apb_enable,
    input  wire        apb_write,
    input  wire [31:0] apb_wdata,
    output reg  [31:0] apb_rdata,
    output reg         apb_ready,
    output reg         apb_slverr,
    output reg         request_toggle,
    output reg         request_write,
    output reg         request_lane,    // lane window, else top registers
    output reg  [1:0]  request_index,
    output reg  [4:0]  request_offset,  // word offset in the window
    output reg  [31:0] request_wdata,
    input  wire        core_running,    // core reset synchronizer output
    input  wire        answer_toggle,
    input  wire [31:0] answer_rdata
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] WAIT = 2'd1;
    localparam [1:0] CHECK = 2'd2;
    localparam [1:0] DONE = 2'd3;

    reg  [1:0]  state;
    reg  [3:0]  flush;          // synchronizer stages refilled since this domain's reset
    reg  [1:0]  answer_delay;

    wire        core_sync;
    wire        answer_sync;
    wire [31:0] answer_data_sync;
    wire        answer_seen;
    wire        flushed;
    wire        core_in_reset;
    wire        top_window;
    wire        lane_window;
    wire        address_error;
    wire        settled;

    // CROSSINGS FROM CLK
    rdc_sync2 #(.WIDTH(1)) u_core_sync (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (core_running),
        .q     (core_sync)
    );

    rdc_sync2 #(.WIDTH(1)) u_answer_sync (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (answer_toggle),
        .q     (answer_sync)
    );

    rdc_sync2 #(.WIDTH(32)) u_answer_data_sync (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (answer_rdata),
        .q     (answer_data_sync)
    );

    // The answer toggle runs two flops behind the core reset indication, so a toggle that a core reset
    // flips is always seen after the indication and is ignored.
    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            answer_delay <= 2'd0;
            flush <= 4'd0;
        end else begin
            answer_delay <= {answer_delay[0], answer_sync};
            flush <= {flush[2:0], 1'b1};
        end
    end

    assign answer_seen = answer_delay[1];
    assign flushed = flush[3];
    assign core_in_reset = ~core_sync;
    assign settled = (answer_seen == request_toggle);

    // ADDRESS DECODE
    assign top_window = (apb_addr[11:7] == 5'd0);
    assign lane_window = (apb_addr[11:10] == 2'b01) & ~apb_addr[7];
    assign address_error = (|apb_addr[1:0]) | ~(top_window | lane_window);

    // ACCESS STATE
    // An access starts on apb_sel alone, so one whose setup phase fell in reset still starts.
    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            apb_ready <= 1'b0;
            apb_slverr <= 1'b0;
            apb_rdata <= 32'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (apb_sel && flushed) begin
                        if (address_error || core_in_reset) begin
                            apb_ready <= 1'b1;
                            apb_slverr <= 1'b1;
                            state <= DONE;
                        end else if (settled) begin
                            state <= WAIT;
                        end
                    end
                end
                WAIT: begin
                    if (core_in_reset) begin
                        apb_ready <= 1'b1;
                        apb_slverr <= 1'b1;
                        state <= DONE;
                    end else if (settled) begin
                        apb_rdata <= answer_data_sync;
                        state <= CHECK;
                    end
                end
                CHECK: begin
                    apb_ready <= 1'b1;
                    if (core_in_reset) begin
                        apb_slverr <= 1'b1;
                        apb_rdata <= 32'd0;
                    end
                    state <= DONE;
                end
                default: begin
                    if (apb_enable || !apb_sel) begin
                        apb_ready <= 1'b0;
                        apb_slverr <= 1'b0;
                        apb_rdata <= 32'd0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // REQUEST
    // A core reset clears the request toggle, which the core side also clears in its reset.
    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            request_toggle <= 1'b0;
            request_write <= 1'b0;
            request_lane <= 1'b0;
            request_index <= 2'd0;
            request_offset <= 5'd0;
            request_wdata <= 32'd0;
        end else if (core_in_reset) begin
            request_toggle <= 1'b0;
        end else if (state == IDLE && apb_sel && flushed && !address_error && settled) begin
            request_toggle <= ~request_toggle;
            request_write <= apb_write;
            request_lane <= apb_addr[10];
            request_index <= apb_addr[9:8];
            request_offset <= apb_addr[6:2];
            request_wdata <= apb_wdata;
        end
    end

endmodule
