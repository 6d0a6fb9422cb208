// Formatter port registers with a second word register for the word in flight.
module rdc_fmt_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        head_valid,
    input  wire [1:0]  head_lane,
    input  wire [31:0] head_data,
    output wire        pop,
    input  wire        fmt_ready,
    output reg         fmt_valid,
    output reg  [1:0]  fmt_lane,
    output reg  [31:0] fmt_data,
    output reg         transfer
);

    reg        spare_valid;
    reg [1:0]  spare_lane;
    reg [31:0] spare_data;

    wire       load;

    // The FIFO is read on registered state alone, and fmt_ready only chooses which register takes the word.
    assign pop = head_valid & ~spare_valid;
    assign load = ~fmt_valid | fmt_ready;

    // PORT REGISTERS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fmt_valid <= 1'b0;
            fmt_lane <= 2'd0;
            fmt_data <= 32'd0;
        end else if (load) begin
            fmt_valid <= spare_valid | pop;
            if (spare_valid) begin
                fmt_lane <= spare_lane;
                fmt_data <= spare_data;
            end else if (pop) begin
                fmt_lane <= head_lane;
                fmt_data <= head_data;
            end
        end
    end

    // SECOND WORD REGISTER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spare_valid <= 1'b0;
            spare_lane <= 2'd0;
            spare_data <= 32'd0;
        end else if (load) begin
            spare_valid <= 1'b0;
        end else if (pop) begin
            spare_valid <= 1'b1;
            spare_lane <= head_lane;
            spare_data <= head_data;
        end
    end

    // WORD COUNT EVENT
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transfer <= 1'b0;
        end else begin
            transfer <= fmt_valid & fmt_ready;
        end
    end

endmodule
