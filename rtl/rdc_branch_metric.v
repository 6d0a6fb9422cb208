// Branch metrics for the nine PR(1,2,2,2,1) levels, registered one stage ahead of the recursion.
module rdc_branch_metric (
    input             clk,
    input             rst_n,
    input      [9:0]  sample,
    input             sample_valid,
    input      [9:0]  level,
    output     [71:0] metrics,
    output reg        metrics_valid
);

    // LEVEL MULTIPLES
    wire signed [13:0] sample_wide = {{4{sample[9]}}, sample};
    wire signed [13:0] level_one = {4'd0, level};
    wire signed [13:0] level_two = {3'd0, level, 1'b0};
    wire signed [13:0] level_three = level_one + level_two;
    wire signed [13:0] level_four = {2'd0, level, 2'b00};

    // METRIC PER LEVEL
    // Metric k belongs to level m = k - 4 and sits in bits 8k+7:8k. Bit 1 of a square is always zero,
    // so it is not stored.
    genvar k;
    generate
        for (k = 0; k < 9; k = k + 1) begin : g_level
            wire signed [13:0] target;
            wire signed [13:0] distance;
            wire [13:0]        magnitude;
            wire [6:0]         clipped;
            wire [3:0]         coarse;
            wire [7:0]         square;
            reg  [6:0]         value;

            if (k == 0) begin : g_m4
                assign target = -level_four;
            end else if (k == 1) begin : g_m3
                assign target = -level_three;
            end else if (k == 2) begin : g_m2
                assign target = -level_two;
            end else if (k == 3) begin : g_m1
                assign target = -level_one;
            end else if (k == 4) begin : g_zero
                assign target = 14'sd0;
            end else if (k == 5) begin : g_p1
                assign target = level_one;
            end else if (k == 6) begin : g_p2
                assign target = level_two;
            end else if (k == 7) begin : g_p3
                assign target = level_three;
            end else begin : g_p4
                assign target = level_four;
            end

            assign distance = sample_wide - target;
            assign magnitude = distance[13] ? -distance : distance;
            assign clipped = (magnitude > 14'd127) ? 7'd127 : magnitude[6:0];
            assign coarse = clipped[6:3];
            assign square = coarse * coarse;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 7'd0;
                end else if (sample_valid) begin
                    value <= {square[7:2], square[0]};
                end
            end

            assign metrics[8*k+7:8*k] = {value[6:1], 1'b0, value[0]};
        end
    endgenerate

    // STROBE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            metrics_valid <= 1'b0;
        end else begin
            metrics_valid <= sample_valid;
        end
    end

endmodule
