// Deskew buffer that packs detected bits into two SRAMs and reads sector words from the mark position.
module rdc_deskew (
    input             clk,
    input             rst_n,
    input             test_enable,
    input             det_bit,
    input             det_valid,
    input      [13:0] mark_pos,
    input             mark_load,
    input             dsk_req,
    input      [8:0]  dsk_word,
    output reg [31:0] dsk_data,
    output reg        dsk_valid
);

    // PORT REGISTERS
    reg        request_port;
    reg [8:0]  word_port;
    reg        load_port;
    reg [13:0] position_port;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_port <= 1'b0;
            word_port <= 9'd0;
            load_port <= 1'b0;
            position_port <= 14'd0;
        end else begin
            request_port <= dsk_req;
            word_port <= dsk_word;
            load_port <= mark_load;
            position_port <= mark_pos;
        end
    end

    // SECTOR BASE
    // The base loads two edges after the port register, so a mark applies to requests from two cycles after mark_load.
    reg        load_pending;
    reg [13:0] position_pending;
    reg [13:0] base;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_pending <= 1'b0;
            position_pending <= 14'd0;
            base <= 14'd0;
        end else begin
            load_pending <= load_port;
            position_pending <= position_port;
            if (load_pending) begin
                base <= position_pending;
            end
        end
    end

    // PACKER
    // Bits shift in from the top, so after 32 bits the first one sits in bit 0.
    wire       packer_clk;
    reg [31:0] packer;
    reg [13:0] bit_count;
    reg [8:0]  write_word;

    rdc_clock_gate u_packer_gate (
        .clk         (clk),
        .enable      (det_valid),
        .test_enable (test_enable),
        .gated_clk   (packer_clk)
    );

    wire word_complete = det_valid & (&bit_count[4:0]);

    always @(posedge packer_clk or negedge rst_n) begin
        if (!rst_n) begin
            packer <= 32'd0;
            bit_count <= 14'd0;
            write_word <= 9'd0;
        end else begin
            packer <= {det_bit, packer[31:1]};
            bit_count <= bit_count + 14'd1;
            if (&bit_count[4:0]) begin
                write_word <= bit_count[13:5];
            end
        end
    end

    // WRITE SIDE
    // The packer holds the complete word for the cycle after its last bit, which is the write cycle.
    reg write_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= word_complete;
        end
    end

    wire write_even = write_valid & ~write_word[0];
    wire write_odd = write_valid & write_word[0];

    // READ ADDRESS
    // A read that meets a write waits one cycle with its first word held in first_word_held.
    reg        read_waiting;
    reg [8:0]  first_word_held;

    wire [8:0] first_word_now = base[13:5] + word_port;
    wire       read_now = request_port & ~write_valid;
    wire       read_issue = read_now | read_waiting;
    wire [8:0] first_word = read_waiting ? first_word_held : first_word_now;
    wire [7:0] odd_address = first_word[8:1];
    wire [7:0] even_address = first_word[8:1] + {7'd0, first_word[0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_waiting <= 1'b0;
            first_word_held <= 9'd0;
        end else begin
            read_waiting <= request_port & write_valid;
            first_word_held <= first_word_now;
        end
    end

    // SRAMS
    wire [31:0] even_dout;
    wire [31:0] odd_dout;

    rdc_sram_256x32 u_sram_even (
        .clk        (clk),
        .enable     (write_even | read_issue),
        .write      (write_even),
        .read       (read_issue),
        .address    (write_even ? write_word[8:1] : even_address),
        .write_data (packer),
        .read_data  (even_dout)
    );

    rdc_sram_256x32 u_sram_odd (
        .clk        (clk),
        .enable     (write_odd | read_issue),
        .write      (write_odd),
        .read       (read_issue),
        .address    (write_odd ? write_word[8:1] : odd_address),
        .write_data (packer),
        .read_data  (odd_dout)
    );

    // SRAM OUTPUT REGISTERS
    // These load every cycle with no logic in front, because the macro's clock-to-output takes most of the period.
    // A word stays on the macro outputs until the next read. The next request's read is issued at the earliest on the
    // edge that ends the valid_capture cycle, so that edge takes the right word whether or not the read waited.
    reg [31:0] even_word;
    reg [31:0] odd_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            even_word <= 32'd0;
            odd_word <= 32'd0;
        end else begin
            even_word <= even_dout;
            odd_word <= odd_dout;
        end
    end

    // RESPONSE PIPELINE
    // Each stage carries the strobe, the SRAM holding the first word and the bit offset of the base.
    reg       valid_read;
    reg       valid_capture;
    reg       valid_shift;
    reg [5:0] select_read;
    reg [5:0] select_capture;
    reg [5:0] select_shift;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_read <= 1'b0;
            valid_capture <= 1'b0;
            valid_shift <= 1'b0;
            select_read <= 6'd0;
            select_capture <= 6'd0;
            select_shift <= 6'd0;
        end else begin
            valid_read <= request_port;
            valid_capture <= valid_read;
            valid_shift <= valid_capture;
            select_read <= {first_word_now[0], base[4:0]};
            select_capture <= select_read;
            select_shift <= select_capture;
        end
    end

    // FUNNEL SHIFT
    wire        first_is_odd = select_shift[5];
    wire [4:0]  offset = select_shift[4:0];
    wire [31:0] low_word = first_is_odd ? odd_word : even_word;
    wire [31:0] high_word = first_is_odd ? even_word : odd_word;
    wire [63:0] window = {high_word, low_word} >> offset;

    // OUTPUT REGISTERS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dsk_data <= 32'd0;
            dsk_valid <= 1'b0;
        end else begin
            dsk_valid <= valid_shift;
            if (valid_shift) begin
                dsk_data <= window[31:0];
            end
        end
    end

endmodule
