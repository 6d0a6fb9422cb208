// Sample capture and AFE code launch registers of one lane.
module rdc_afe_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [7:0]  afe_sample,
    output reg  [7:0]  smp_data,
    input  wire [11:0] lane_gain,
    input  wire [11:0] lane_offset,
    output reg  [11:0] afe_gain,
    output reg  [11:0] afe_offset
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_data <= 8'd0;
            afe_gain <= 12'h800;
            afe_offset <= 12'h800;
        end else begin
            smp_data <= afe_sample;
            afe_gain <= lane_gain;
            afe_offset <= lane_offset;
        end
    end

endmodule
