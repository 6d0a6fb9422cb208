// Two-flop synchronizer through which every foreign signal enters a clock domain.
module rdc_sync2 #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] first_stage;
    reg [WIDTH-1:0] second_stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_stage <= {WIDTH{1'b0}};
            second_stage <= {WIDTH{1'b0}};
        end else begin
            first_stage <= d;
            second_stage <= first_stage;
        end
    end

    assign q = second_stage;

endmodule
