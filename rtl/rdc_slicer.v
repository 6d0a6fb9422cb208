// Slicer that turns the equalized sample into a tentative level.
module rdc_slicer (
    input             clk,
    input             rst_n,
    input      [9:0]  z,
    input             z_valid,
    input      [9:0]  level,
    output reg [3:0]  m,             // signed, -4 to 4
    output reg [9:0]  z_out,         // the sample that m was taken from
    output reg        valid,
    output reg [9:0]  level_q,
    output     [11:0] level3_q
);

    // LEVEL MULTIPLES
    // The odd multiples of the static LEVEL are registered, so that no adder on them lies in front of the compare.
    // Their low bits equal those of LEVEL and are taken from level_q.
    reg [11:1] level3_high;
    reg [12:2] level5_high;
    reg [12:1] level7_high;

    wire [11:0] level3_next = {1'b0, level, 1'b0} + {2'b00, level};
    wire [12:0] level5_next = {1'b0, level, 2'b00} + {3'b000, level};
    wire [12:0] level7_next = {level, 3'b000} - {3'b000, level};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level_q <= 10'd0;
            level3_high <= 11'd0;
            level5_high <= 11'd0;
            level7_high <= 12'd0;
        end else begin
            level_q <= level;
            level3_high <= level3_next[11:1];
            level5_high <= level5_next[12:2];
            level7_high <= level7_next[12:1];
        end
    end

    assign level3_q = {level3_high, level_q[0]};
    wire [12:0] level5_q = {level5_high, level_q[1:0]};
    wire [12:0] level7_q = {level7_high, level_q[0]};

    // THRESHOLDS
    // Bit n+4 of passed is set when 2z >= (2n+1) LEVEL, for n from -4 to 3.
    wire [14:0] twice = {{4{z[9]}}, z, 1'b0};
    wire [14:0] one = {5'd0, level_q};
    wire [14:0] three = {3'd0, level3_q};
    wire [14:0] five = {2'd0, level5_q};
    wire [14:0] seven = {2'd0, level7_q};

    wire [14:0] minus_seven = twice + seven;
    wire [14:0] minus_five = twice + five;
    wire [14:0] minus_three = twice + three;
    wire [14:0] minus_one = twice + one;
    wire [14:0] plus_one = twice - one;
    wire [14:0] plus_three = twice - three;
    wire [14:0] plus_five = twice - five;
    wire [14:0] plus_seven = twice - seven;

    wire [7:0] passed;
    assign passed[0] = ~minus_seven[14];
    assign passed[1] = ~minus_five[14];
    assign passed[2] = ~minus_three[14];
    assign passed[3] = ~minus_one[14];
    assign passed[4] = ~plus_one[14];
    assign passed[5] = ~plus_three[14];
    assign passed[6] = ~plus_five[14];
    assign passed[7] = ~plus_seven[14];

    // LEVEL
    wire [3:0] count = {3'd0, passed[0]} + {3'd0, passed[1]} + {3'd0, passed[2]} + {3'd0, passed[3]}
                     + {3'd0, passed[4]} + {3'd0, passed[5]} + {3'd0, passed[6]} + {3'd0, passed[7]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m <= 4'd0;
            z_out <= 10'd0;
            valid <= 1'b0;
        end else begin
            valid <= z_valid;
            if (z_valid) begin
                m <= count - 4'd4;
                z_out <= z;
            end
        end
    end

endmodule
