// PI loop filter of the timing loop.
module rdc_loop_filter (
    input             clk,
    input             rst_n,
    input      [13:0] e,             // signed
    input             e_valid,
    input             tr_en,
    input      [3:0]  kp,
    input      [3:0]  ki,
    output reg [15:0] w,             // signed
    output     [15:0] freq           // integ >>> 8
);

    // SHIFTED ERROR
    wire signed [17:0] scaled = {e, 4'd0};
    wire signed [17:0] integral_step = scaled >>> ki;
    wire signed [17:0] proportional = scaled >>> kp;

    // INTEGRATOR
    reg  [23:0] integ;
    reg  [17:0] prop;
    wire [24:0] integ_sum = {integ[23], integ} + {{7{integral_step[17]}}, integral_step};
    wire        integ_over = integ_sum[24] ^ integ_sum[23];
    wire [23:0] integ_next = integ_over ? {integ_sum[24], {23{~integ_sum[24]}}} : integ_sum[23:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integ <= 24'd0;
            prop <= 18'd0;
        end else if (e_valid) begin
            prop <= proportional;
            if (tr_en) begin
                integ <= integ_next;
            end
        end
    end

    assign freq = integ[23:8];

    // OUTPUT
    wire [18:0] prop_used = tr_en ? {prop[17], prop} : 19'd0;
    wire [18:0] w_sum = {{3{integ[23]}}, integ[23:8]} + prop_used;
    wire        w_over = (w_sum[18:15] != {4{w_sum[15]}});
    wire [15:0] w_next = w_over ? {w_sum[18], {15{~w_sum[18]}}} : w_sum[15:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w <= 16'd0;
        end else begin
            w <= w_next;
        end
    end

endmodule
