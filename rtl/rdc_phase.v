// Phase accumulator that steps the interpolator by skip and stuff.
module rdc_phase (
    input             clk,
    input             rst_n,
    input      [15:0] w,             // loop filter output, signed
    output reg [15:0] mu,
    output reg        b,
    output            symbol,        // the interpolator takes a symbol in this cycle
    output reg        skip,
    output reg        stuff,
    output reg        clamp
);

    // The flag is kept inverted so that every flop resets to zero and a symbol is taken from reset on.
    reg skip_pending;

    assign symbol = ~skip_pending;

    // NEXT PHASE
    wire [17:0] total = {2'b00, mu} + {{2{w[15]}}, w};
    wire        below = total[17];
    wire        above = ~total[17] & total[16];

    // UPDATE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mu <= 16'd0;
            b <= 1'b0;
            skip_pending <= 1'b0;
            skip <= 1'b0;
            stuff <= 1'b0;
            clamp <= 1'b0;
        end else begin
            skip <= symbol & above & ~b;
            stuff <= symbol & below & ~b;
            clamp <= symbol & below & b;
            skip_pending <= symbol & above & ~b;
            if (symbol) begin
                mu <= (below & b) ? 16'd0 : total[15:0];
                if (below) begin
                    b <= 1'b1;
                end else if (above) begin
                    b <= 1'b0;
                end
            end
        end
    end

endmodule
