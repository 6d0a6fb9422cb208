// Output FIFO of sixteen tagged words with the lanes' answer registers at its input.
module rdc_out_fifo (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [3:0]   dsk_valid,
    input  wire [127:0] dsk_data,       // 32 bits a lane
    input  wire         pop,
    output wire         head_valid,
    output wire [1:0]   head_lane,
    output wire [31:0]  head_data
);

    // LANE ANSWER REGISTERS
    reg  [3:0]   answer_valid;
    reg  [127:0] answer_data;

    // STORAGE
    reg  [33:0]  entry [0:15];
    reg  [3:0]   write_pointer;
    reg  [3:0]   read_pointer;
    reg  [4:0]   fill;

    wire         write;
    reg  [1:0]   write_lane;
    reg  [31:0]  write_data;
    integer      lane;
    integer      index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            answer_valid <= 4'd0;
            answer_data <= 128'd0;
        end else begin
            answer_valid <= dsk_valid;
            answer_data <= dsk_data;
        end
    end

    // WRITE SELECT
    // The merge asks one lane a cycle, so at most one answer arrives in a cycle.
    assign write = |answer_valid;

    always @(*) begin
        write_lane = 2'd3;
        if (answer_valid[2]) begin
            write_lane = 2'd2;
        end
        if (answer_valid[1]) begin
            write_lane = 2'd1;
        end
        if (answer_valid[0]) begin
            write_lane = 2'd0;
        end
    end

    always @(*) begin
        write_data = 32'd0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            write_data = write_data | (answer_data[lane*32 +: 32] & {32{answer_valid[lane]}});
        end
    end

    // POINTERS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            fill <= 5'd0;
        end else begin
            if (write) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 4'd1;
            end
            fill <= fill + {4'd0, write} - {4'd0, pop};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (index = 0; index < 16; index = index + 1) begin
                entry[index] <= 34'd0;
            end
        end else if (write) begin
            entry[write_pointer] <= {write_lane, write_data};
        end
    end

    assign head_valid = |fill;
    assign head_lane = entry[read_pointer][33:32];
    assign head_data = entry[read_pointer][31:0];

endmodule
