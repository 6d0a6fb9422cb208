// Mueller and Mueller timing-error detector.
module rdc_ted (
    input             clk,
    input             rst_n,
    input             valid,
    input      [9:0]  z,
    input      [3:0]  m,
    output reg [13:0] e,             // signed
    output reg        e_valid
);

    // PREVIOUS SYMBOL
    reg [9:0] last_z;
    reg [3:0] last_m;

    // ERROR
    wire signed [9:0]  z_now = z;
    wire signed [3:0]  m_now = m;
    wire signed [9:0]  z_last = last_z;
    wire signed [3:0]  m_last = last_m;
    wire signed [13:0] error = z_now * m_last - z_last * m_now;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_z <= 10'd0;
            last_m <= 4'd0;
            e <= 14'd0;
            e_valid <= 1'b0;
        end else begin
            e_valid <= valid;
            if (valid) begin
                e <= error;
                last_z <= z;
                last_m <= m;
            end
        end
    end

endmodule
