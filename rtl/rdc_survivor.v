// Register-exchange survivor memory of depth 32 for the 16-state detector.
module rdc_survivor (
    input         clk,
    input         rst_n,
    input         test_enable,
    input         enable,
    input  [15:0] decisions,
    output        oldest
);

    // CLOCK GATE
    wire survivor_clk;

    rdc_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (survivor_clk)
    );

    // EXCHANGE
    // Bits 3:0 of a survivor are the state's own symbols, newest in bit 0, so only bits 31:4 are stored.
    // New state s comes from state {s[2:0], 0} or {s[2:0], 1}, and the decision is the symbol shifted into bit 4.
    // Only state 0's bit 31 is read, so each state keeps just the bits that can reach it, from 28 bits in state 0
    // down to 24 in states 8 to 15.
    wire [28*16-1:0] paths;

    genvar s;
    generate
        for (s = 0; s < 16; s = s + 1) begin : g_state
            localparam integer FROM_ZERO = (2 * s) % 16;
            localparam integer FROM_ONE = (2 * s) % 16 + 1;
            localparam integer WIDTH = (s == 0) ? 28 : (s == 1) ? 27 : (s < 4) ? 26 : (s < 8) ? 25 : 24;

            reg  [WIDTH-1:0] path;
            wire [27:0]      path_zero = paths[28*FROM_ZERO+27:28*FROM_ZERO];
            wire [27:0]      path_one = paths[28*FROM_ONE+27:28*FROM_ONE];

            always @(posedge survivor_clk or negedge rst_n) begin
                if (!rst_n) begin
                    path <= {WIDTH{1'b0}};
                end else begin
                    path <= decisions[s] ? {path_one[WIDTH-2:0], 1'b1} : {path_zero[WIDTH-2:0], 1'b0};
                end
            end

            assign paths[28*s+27:28*s] = path;
        end
    endgenerate

    // OUTPUT
    assign oldest = paths[27];

endmodule
