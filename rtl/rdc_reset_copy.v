// Local copy of a synchronized reset, one register from the partition it clears.
module rdc_reset_copy (
    input  wire clk,
    input  wire source_rst_n,
    input  wire test_mode,
    output wire copy_rst_n
);

    reg held;

    always @(posedge clk or negedge source_rst_n) begin
        if (!source_rst_n) begin
            held <= 1'b0;
        end else begin
            held <= 1'b1;
        end
    end

    // Scan controls the reset from the port, so the register is bypassed in test mode.
    assign copy_rst_n = test_mode ? source_rst_n : held;

endmodule
