// Cross-track canceller with a fault for the equivalence check: the buffer is filled from its top entry down.
module rdc_canceller (
    input             clk,
    input             rst_n,
    input             valid,         // slicer strobe
    input      [9:0]  z,             // slicer's copy of the equalized sample
    input      [3:0]  dec_n,
    input             stb_n,
    input      [3:0]  dec_s,
    input             stb_s,
    input             xt_en_n,
    input             xt_en_s,
    input      [23:0] xt_coef_n,     // [7:0] tap k-1, [15:8] tap k, [23:16] tap k+1
    input      [23:0] xt_coef_s,
    output reg [9:0]  xt_sample,
    output reg        xt_valid,
    output            slip_n,
    output            slip_s
);

    // LINK DELAY
    // Our own strobe is delayed by the two cycles that a neighbor's strobe takes to reach our edge,
    // so that lanes at the same rate and phase see a constant buffer fill, whatever cycles they skip.
    reg [9:0] link_z1;
    reg [9:0] link_z2;
    reg       link_valid1;
    reg       read;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_z1 <= 10'd0;
            link_z2 <= 10'd0;
            link_valid1 <= 1'b0;
            read <= 1'b0;
        end else begin
            link_valid1 <= valid;
            read <= link_valid1;
            if (valid) begin
                link_z1 <= z;
            end
            if (link_valid1) begin
                link_z2 <= link_z1;
            end
        end
    end

    // SAMPLE LINE
    // Three more symbols of delay put the neighbors' levels k-1 to k+1 in the buffers with one to spare.
    reg [29:0] sample_line;          // z[n-1] in [9:0], z[n-3] in [29:20] at read strobe n

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_line <= 30'd0;
        end else if (read) begin
            sample_line <= {sample_line[19:0], link_z2};
        end
    end

    reg [9:0] sample_q;
    reg       levels_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_q <= 10'd0;
            levels_valid <= 1'b0;
        end else begin
            levels_valid <= read;
            if (read) begin
                sample_q <= sample_line[29:20];
            end
        end
    end

    // NEIGHBOR SIDES
    // Side 0 is north and side 1 is south.
    wire [11:0] terms_n;
    wire [11:0] terms_s;
    wire [1:0]  slips;

    genvar side;
    genvar j;
    generate
        for (side = 0; side < 2; side = side + 1) begin : gen_side
            wire [3:0]  dec = side ? dec_s : dec_n;
            wire        stb = side ? stb_s : stb_n;
            wire        enable = side ? xt_en_s : xt_en_n;
            wire [23:0] coef = side ? xt_coef_s : xt_coef_n;

            // BUFFER WRITE
            // Every entry has its own write under a pointer decode. Yosys turns a write at 4*write_ptr into
            // a shift by a negative amount, which the mutant check's simulator misreads.
            reg [31:0] entries;      // entry a in bits [4a+3:4a]
            reg [2:0]  write_ptr;
            integer    entry;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    entries <= 32'd0;
                    write_ptr <= 3'd0;
                end else if (stb) begin
                    for (entry = 0; entry < 8; entry = entry + 1) begin
                        if (write_ptr == 7 - entry) begin
                            entries[4*entry +: 4] <= dec;
                        end
                    end
                    write_ptr <= write_ptr + 3'd1;
                end
            end

            // FILL AND RECENTRING
            // read_ptr is kept at the read position less the nominal fill of 4, so that it resets to zero.
            // The fill then lies in the window of 3 to 5 when write_ptr - read_ptr is 7, 0 or 1.
            reg  [2:0] read_ptr;
            reg        slip_q;
            wire [2:0] distance = write_ptr - read_ptr;
            wire       in_window = (distance == 3'd7) | (distance == 3'd0) | (distance == 3'd1);
            wire       slip = read & enable & ~in_window;
            wire [2:0] base = slip ? write_ptr : read_ptr;
            wire [2:0] first = {~base[2], base[1:0]};
            wire [2:0] second = first + 3'd1;
            wire [2:0] third = first + 3'd2;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    read_ptr <= 3'd0;
                    slip_q <= 1'b0;
                end else begin
                    slip_q <= slip;
                    if (read) begin
                        read_ptr <= base + 3'd1;
                    end
                end
            end

            assign slips[side] = slip_q;

            // BUFFER READ
            reg [11:0] levels;       // level k-1 in [3:0], k in [7:4], k+1 in [11:8]

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    levels <= 12'd0;
                end else if (read) begin
                    levels <= enable ? {entries[4*third +: 4], entries[4*second +: 4], entries[4*first +: 4]} : 12'd0;
                end
            end

            // PRODUCTS
            wire [32:0] products;

            for (j = 0; j < 3; j = j + 1) begin : gen_tap
                wire signed [7:0]  tap = coef[8*j+7:8*j];
                wire signed [3:0]  neighbor = levels[4*j+3:4*j];
                wire signed [10:0] product = tap * neighbor;
                reg         [10:0] product_q;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        product_q <= 11'd0;
                    end else if (levels_valid) begin
                        product_q <= product;
                    end
                end

                assign products[11*j+10:11*j] = product_q;
            end

            if (side == 0) begin : gen_north
                assign terms_n = {products[32], products[32:22]} + {products[21], products[21:11]} + {products[10], products[10:0]};
            end else begin : gen_south
                assign terms_s = {products[32], products[32:22]} + {products[21], products[21:11]} + {products[10], products[10:0]};
            end
        end
    endgenerate

    assign slip_n = slips[0];
    assign slip_s = slips[1];

    // SUM AND SATURATE
    reg [9:0] sample_d;
    reg       terms_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_d <= 10'd0;
            terms_valid <= 1'b0;
        end else begin
            terms_valid <= levels_valid;
            if (levels_valid) begin
                sample_d <= sample_q;
            end
        end
    end

    wire [12:0] cleaned = {{3{sample_d[9]}}, sample_d} - {terms_n[11], terms_n} - {terms_s[11], terms_s};
    wire        overflow = (cleaned[12:9] != {4{cleaned[9]}});
    wire [9:0]  limited = overflow ? {cleaned[12], {9{~cleaned[12]}}} : cleaned[9:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            xt_sample <= 10'd0;
            xt_valid <= 1'b0;
        end else begin
            xt_valid <= terms_valid;
            if (terms_valid) begin
                xt_sample <= limited;
            end
        end
    end

endmodule
