// One add-compare-select with a 12-bit path metric that wraps in two's complement.
module rdc_acs (
    input             clk,
    input             rst_n,
    input             enable,
    input      [11:0] metric_zero,
    input      [11:0] metric_one,
    input      [7:0]  branch_zero,
    input      [7:0]  branch_one,
    output reg [11:0] metric,
    output            decision
);

    // ADD
    wire [11:0] sum_zero = metric_zero + {4'd0, branch_zero};
    wire [11:0] sum_one = metric_one + {4'd0, branch_one};

    // COMPARE
    // The spread of the metrics stays below 2048, so the sign of the modular difference orders them.
    // A tie keeps the branch from metric_zero.
    wire [11:0] difference = sum_one - sum_zero;
    assign decision = difference[11];

    // SELECT
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            metric <= 12'd0;
        end else if (enable) begin
            metric <= decision ? sum_one : sum_zero;
        end
    end

endmodule
