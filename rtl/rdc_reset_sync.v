// Reset synchronizer that asserts at once and releases after two flops.
module rdc_reset_sync (
    input  wire clk,
    input  wire async_rst_n,
    input  wire test_mode,
    output wire sync_rst_n
);

    reg [1:0] stages;

    always @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n) begin
            stages <= 2'b00;
        end else begin
            stages <= {stages[0], 1'b1};
        end
    end

    // Scan controls the reset from the port, so the flops are bypassed in test mode.
    assign sync_rst_n = test_mode ? async_rst_n : stages[1];

endmodule
