// Assumptions on the two clocks and the power-on reset, stated against the solver's own time step.
module bridge_clock_ratio (
    input wire clk,
    input wire pclk,
    input wire rst_n,
    input wire presetn,
    output wire long_period,
    output wire long_pair
);

    // PERIOD COUNTS
    // Rising clk edges in each pclk period, and in each two pclk periods, are counted over (last pclk edge, this
    // pclk edge], so that a clk edge in the same step as a pclk edge counts in the period it ends. The bounds of 2 to
    // 4 and 5 to 7 hold every fixed ratio of the periods from 2.5 to 3.5, which takes clk at 7.35 ns and at 6.66 ns
    // against pclk at 20 ns. The two-period count is needed, because with the one-period count alone the edge that
    // clears the mutant's toggle can share a step with the first sample on the APB side.
    // RATIO_LOOSE lets pclk run as fast as clk and keeps the same upper bounds.
`ifdef RATIO_LOOSE
    localparam PERIOD_MIN = 1;
    localparam PAIR_MIN = 2;
`else
    localparam PERIOD_MIN = 2;
    localparam PAIR_MIN = 5;
`endif
    localparam PERIOD_MAX = 4;
    localparam PAIR_MAX = 7;

    (* gclk *) reg step;

    reg       clk_past = 1'b0;
    reg       pclk_past = 1'b0;
    reg [2:0] clk_edges = 3'd0;         // since the last pclk edge
    reg [2:0] clk_edges_last = 3'd0;    // in the pclk period before
    reg [1:0] pclk_edges = 2'd0;        // seen so far, up to 2
    reg       started = 1'b0;

    wire       clk_rise = clk && !clk_past;
    wire       pclk_rise = pclk && !pclk_past;
    wire [3:0] period_edges = clk_edges + clk_rise;
    wire [3:0] pair_edges = clk_edges_last + period_edges;

    always @(posedge step) begin
        clk_past <= clk;
        pclk_past <= pclk;
        started <= 1'b1;
        if (pclk_rise) begin
            clk_edges <= 3'd0;
            clk_edges_last <= period_edges[2:0];
            if (pclk_edges != 2'd2)
                pclk_edges <= pclk_edges + 2'd1;
        end else begin
            clk_edges <= period_edges[2:0];
        end
    end

    // Windows closed at the upper bounds
    assign long_period = pclk_rise && pclk_edges != 2'd0 && period_edges == PERIOD_MAX;
    assign long_pair = pclk_rise && pclk_edges == 2'd2 && pair_edges == PAIR_MAX;

    always @* begin
        assume (period_edges <= PERIOD_MAX);
        if (pclk_edges == 2'd2)
            assume (pair_edges <= PAIR_MAX);
        if (pclk_rise && pclk_edges != 2'd0)
            assume (period_edges >= PERIOD_MIN);
        if (pclk_rise && pclk_edges == 2'd2)
            assume (pair_edges >= PAIR_MIN);
    end

    // POWER-ON
    // Both resets are low in the first step and both clocks start low. Neither reset is bounded in width after
    // that, and either may change in any step.
    always @* begin
        if (!started) begin
            assume (!rst_n && !presetn);
            assume (!clk && !pclk);
        end
    end

endmodule
