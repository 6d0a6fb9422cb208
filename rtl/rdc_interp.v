// Six-tap, 32-phase interpolator behind the sample input register.
module rdc_interp (
    input            clk,
    input            rst_n,
    input      [7:0] smp_data,
    input            symbol,
    input      [4:0] phase,          // mu[15:11]
    input            b,
    output reg [9:0] s,
    output reg       s_valid
);

    // SAMPLE HISTORY
    // Sample x[k] is held in bits [8k+7:8k]. x[0] is the sample input register.
    reg [55:0] history;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history <= 56'd0;
        end else begin
            history <= {history[47:0], smp_data};
        end
    end

    // WINDOW SELECT
    // Window entry i is x[b+5-i], the oldest sample first.
    wire [47:0] window;

    genvar i;
    generate
        for (i = 0; i < 6; i = i + 1) begin : gen_window
            assign window[8*i+7:8*i] = b ? history[8*(6-i)+7:8*(6-i)] : history[8*(5-i)+7:8*(5-i)];
        end
    endgenerate

    reg [47:0] window_q;
    reg [4:0]  phase_q;
    reg        window_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_q <= 48'd0;
            phase_q <= 5'd0;
            window_valid <= 1'b0;
        end else begin
            window_valid <= symbol;
            if (symbol) begin
                window_q <= window;
                phase_q <= phase;
            end
        end
    end

    // PRODUCTS
    // The table is read here rather than registered, so that no flop holds a constant coefficient bit.
    wire [47:0] taps;

    rdc_interp_table u_table (
        .phase (phase_q),
        .taps  (taps)
    );

    // Each product register is as wide as the table lets it be (8, 12, 14, 14, 12 and 8 bits), and
    // the table generator checks these widths.
    wire [83:0] products;
    reg         products_valid;

    generate
        for (i = 0; i < 6; i = i + 1) begin : gen_product
            localparam WIDTH = (i == 0 || i == 5) ? 8 : (i == 1 || i == 4) ? 12 : 14;

            wire signed [7:0]  tap = taps[8*i+7:8*i];
            wire signed [7:0]  sample = window_q[8*i+7:8*i];
            wire signed [13:0] product = tap * sample;
            reg   [WIDTH-1:0]  product_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    product_q <= {WIDTH{1'b0}};
                end else if (window_valid) begin
                    product_q <= product[WIDTH-1:0];
                end
            end

            if (WIDTH < 14) begin : gen_extend
                assign products[14*i+13:14*i] = {{(14-WIDTH){product_q[WIDTH-1]}}, product_q};
            end else begin : gen_full
                assign products[14*i+13:14*i] = product_q;
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            products_valid <= 1'b0;
        end else begin
            products_valid <= window_valid;
        end
    end

    // SUM, ROUND AND SATURATE
    reg [14:0] sum;
    integer k;

    always @(*) begin
        sum = 15'd8;
        for (k = 0; k < 6; k = k + 1) begin
            sum = sum + {products[14*k+13], products[14*k +: 14]};
        end
    end

    wire [10:0] rounded = sum[14:4];
    wire        overflow = rounded[10] ^ rounded[9];
    wire [9:0]  limited = overflow ? {rounded[10], {9{~rounded[10]}}} : rounded[9:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s <= 10'd0;
            s_valid <= 1'b0;
        end else begin
            s_valid <= products_valid;
            if (products_valid) begin
                s <= limited;
            end
        end
    end

endmodule
