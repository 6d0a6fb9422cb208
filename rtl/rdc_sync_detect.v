// Sync mark detector and detected-bit counter of one lane.
module rdc_sync_detect (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        det_bit,
    input  wire        det_valid,
    input  wire [31:0] sync_pattern,
    input  wire [9:0]  sector_words,
    output reg         mark,
    output reg  [14:0] mark_position,
    output reg  [14:0] count,
    output reg         bit_valid
);

    reg        input_bit;     // lane output registers
    reg        input_valid;
    reg [30:0] shift;
    reg [14:0] rest;          // bits of the current sector still to pass unexamined

    wire [31:0] shifted;
    wire [14:0] count_next;
    wire        resting;
    wire        hit;

    // MATCH
    assign shifted = {shift, input_bit};
    assign resting = |rest;
    assign hit = input_valid & ~resting & (shifted == sync_pattern);
    assign count_next = count + 15'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_bit <= 1'b0;
            input_valid <= 1'b0;
        end else begin
            input_bit <= det_bit;
            input_valid <= det_valid;
        end
    end

    // SHIFT AND COUNT
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift <= 31'd0;
            count <= 15'd0;
        end else if (input_valid) begin
            shift <= shifted[30:0];
            count <= count_next;
        end
    end

    // REST AFTER A MARK
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rest <= 15'd0;
        end else if (hit) begin
            rest <= {sector_words, 5'd0};
        end else if (input_valid && resting) begin
            rest <= rest - 15'd1;
        end
    end

    // MARK EVENT
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mark <= 1'b0;
            mark_position <= 15'd0;
            bit_valid <= 1'b0;
        end else begin
            mark <= hit;
            bit_valid <= input_valid;
            if (hit) begin
                mark_position <= count_next;
            end
        end
    end

endmodule
