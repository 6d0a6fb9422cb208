// Sixteen-state PR(1,2,2,2,1) Viterbi detector with register-exchange survivors.
module rdc_viterbi (
    input            clk,
    input            rst_n,
    input            test_enable,
    input      [9:0] sample,
    input            sample_valid,
    input      [9:0] level,
    output reg       det_bit,
    output reg       det_valid
);

    // BRANCH METRICS
    wire [71:0] branch;
    wire        branch_valid;

    rdc_branch_metric u_branch (
        .clk           (clk),
        .rst_n         (rst_n),
        .sample        (sample),
        .sample_valid  (sample_valid),
        .level         (level),
        .metrics       (branch),
        .metrics_valid (branch_valid)
    );

    // ADD COMPARE SELECT
    // State bit 3 is the newest symbol. The branch into state s from {s[2:0], x} has level
    // s[3] + 2 (s[2] + s[1] + s[0]) + x - 4, and its metric index drops the -4.
    wire [12*16-1:0] metrics;
    wire [15:0]      decisions;

    genvar s;
    generate
        for (s = 0; s < 16; s = s + 1) begin : g_state
            localparam integer FROM_ZERO = (2 * s) % 16;
            localparam integer FROM_ONE = (2 * s) % 16 + 1;
            localparam integer INDEX_ZERO = (s / 8) % 2 + 2 * ((s / 4) % 2 + (s / 2) % 2 + s % 2);
            localparam integer INDEX_ONE = INDEX_ZERO + 1;

            rdc_acs u_acs (
                .clk         (clk),
                .rst_n       (rst_n),
                .enable      (branch_valid),
                .metric_zero (metrics[12*FROM_ZERO+11:12*FROM_ZERO]),
                .metric_one  (metrics[12*FROM_ONE+11:12*FROM_ONE]),
                .branch_zero (branch[8*INDEX_ZERO+7:8*INDEX_ZERO]),
                .branch_one  (branch[8*INDEX_ONE+7:8*INDEX_ONE]),
                .metric      (metrics[12*s+11:12*s]),
                .decision    (decisions[s])
            );
        end
    endgenerate

    // SURVIVORS
    wire oldest;

    rdc_survivor u_survivor (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .enable      (branch_valid),
        .decisions   (decisions),
        .oldest      (oldest)
    );

    // OUTPUT REGISTER
    reg survivor_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            survivor_valid <= 1'b0;
            det_bit <= 1'b0;
            det_valid <= 1'b0;
        end else begin
            survivor_valid <= branch_valid;
            det_valid <= survivor_valid;
            if (survivor_valid) begin
                det_bit <= oldest;
            end
        end
    end

endmodule
