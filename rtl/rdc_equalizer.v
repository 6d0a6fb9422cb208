// FIR equalizer over the interpolated symbols with coefficients from registers.
module rdc_equalizer #(
    parameter EQ_TAPS = 7
) (
    input                      clk,
    input                      rst_n,
    input      [9:0]           s,
    input                      s_valid,
    input      [10*EQ_TAPS-1:0] eq_coef,       // tap j in bits [10j+9:10j], 256 is unity
    output reg [9:0]           z,
    output reg                 z_valid
);

    localparam LOW_TAPS = (EQ_TAPS + 1) / 2;

    // DELAY LINE
    // Entry j holds s[k-j]. Entry 0 is the interpolator's output register.
    reg  [10*EQ_TAPS-11:0] delay;
    wire [10*EQ_TAPS-1:0]  window = {delay, s};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay <= {(10*EQ_TAPS-10){1'b0}};
        end else if (s_valid) begin
            delay <= window[10*EQ_TAPS-11:0];
        end
    end

    // PRODUCTS
    wire [20*EQ_TAPS-1:0] products;
    reg                   products_valid;

    genvar j;
    generate
        for (j = 0; j < EQ_TAPS; j = j + 1) begin : gen_tap
            wire signed [9:0]  coef = eq_coef[10*j+9:10*j];
            wire signed [9:0]  sample = window[10*j+9:10*j];
            wire signed [19:0] product = coef * sample;
            reg         [19:0] product_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    product_q <= 20'd0;
                end else if (s_valid) begin
                    product_q <= product;
                end
            end

            assign products[20*j+19:20*j] = product_q;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            products_valid <= 1'b0;
        end else begin
            products_valid <= s_valid;
        end
    end

    // PARTIAL SUMS
    // The taps are summed in two halves, so that neither sum stage holds the whole adder tree.
    reg [23:0] low_sum;
    reg [23:0] high_sum;
    integer k;

    always @(*) begin
        low_sum = 24'd0;
        high_sum = 24'd0;
        for (k = 0; k < EQ_TAPS; k = k + 1) begin
            if (k < LOW_TAPS) begin
                low_sum = low_sum + {{4{products[20*k+19]}}, products[20*k +: 20]};
            end else begin
                high_sum = high_sum + {{4{products[20*k+19]}}, products[20*k +: 20]};
            end
        end
    end

    reg [23:0] low_q;
    reg [23:0] high_q;
    reg        sums_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_q <= 24'd0;
            high_q <= 24'd0;
            sums_valid <= 1'b0;
        end else begin
            sums_valid <= products_valid;
            if (products_valid) begin
                low_q <= low_sum;
                high_q <= high_sum;
            end
        end
    end

    // ROUND AND SATURATE
    wire [23:0] total = low_q + high_q + 24'd128;
    wire [15:0] shifted = total[23:8];
    wire        overflow = (shifted[15:9] != {7{shifted[9]}});
    wire [9:0]  limited = overflow ? {shifted[15], {9{~shifted[15]}}} : shifted[9:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            z <= 10'd0;
            z_valid <= 1'b0;
        end else begin
            z_valid <= sums_valid;
            if (sums_valid) begin
                z <= limited;
            end
        end
    end

endmodule
