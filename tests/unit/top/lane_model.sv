// Behavioural lane for the top's own unit comparisons, with the lane's port latencies.
module rdc_lane #(
    parameter EQ_TAPS = 9
) (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         test_mode,
    input  [7:0]  smp_data,
    output [11:0] afe_gain,
    output [11:0] afe_offset,
    input  [3:0]  xtn_dec_in,
    input         xtn_stb_in,
    output [3:0]  xtn_dec_out,
    output        xtn_stb_out,
    input  [3:0]  xts_dec_in,
    input         xts_stb_in,
    output [3:0]  xts_dec_out,
    output        xts_stb_out,
    input  [7:0]  scan_in,
    output [7:0]  scan_out,
    output        det_bit,
    output        det_valid,
    input  [13:0] mark_pos,
    input         mark_load,
    input         dsk_req,
    input  [8:0]  dsk_word,
    output [31:0] dsk_data,
    output        dsk_valid,
    input         rb_req,
    input         rb_write,
    input  [7:0]  rb_addr,
    input  [31:0] rb_wdata,
    output [31:0] rb_rdata,
    output        rb_ack
);

    // STIMULUS
    // Each lane reads its own detected-bit stream, one hex digit a cycle: bit 1 valid, bit 0 the bit.
    localparam MAX_CYCLES = 400000;
    logic [3:0]  stream [0:MAX_CYCLES-1];
    int          lane_index;
    int unsigned cycle;
    string       path;

    initial begin
        string name;
        name = $sformatf("%m");
        lane_index = -1;
        for (int i = 0; i + 6 < name.len(); i++) begin
            if (name.substr(i, i + 5) == "u_lane") begin
                lane_index = name[i + 6] - "0";
            end
        end
        if (lane_index < 0 || lane_index > 3) begin
            $error("lane model instance %s has no lane number", name);
        end
        for (int i = 0; i < MAX_CYCLES; i++) begin
            stream[i] = 4'd0;
        end
        if ($value$plusargs("stimulus=%s", path)) begin
            $readmemh($sformatf("%s/lane%0d.hex", path, lane_index), stream);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle <= 0;
        end else begin
            cycle <= cycle + 1;
        end
    end

    assign det_valid = rst_n && cycle < MAX_CYCLES && stream[cycle][1];
    assign det_bit = rst_n && cycle < MAX_CYCLES && stream[cycle][0];

    // DESKEW BUFFER
    logic [31:0] memory [0:511];
    logic [31:0] packing;
    logic [13:0] bits;
    logic [13:0] mark_register;
    logic [13:0] mark_in_use;
    logic [31:0] answer [1:5];
    logic [5:1]  answer_valid;
    int unsigned last_request;
    int unsigned last_load;

    function automatic logic [31:0] read_word(input logic [8:0] word, input logic [13:0] base,
                                              input logic [31:0] newest, input logic write_now,
                                              input logic [8:0] write_address);
        logic [13:0] start;
        logic [8:0]  low_address;
        logic [8:0]  high_address;
        logic [31:0] low;
        logic [31:0] high;
        start = base + {word, 5'd0};
        low_address = start[13:5];
        high_address = low_address + 9'd1;
        low = (write_now && write_address == low_address) ? newest : memory[low_address];
        high = (write_now && write_address == high_address) ? newest : memory[high_address];
        return 32'(({high, low} >> start[4:0]));
    endfunction

    always @(posedge clk or negedge rst_n) begin
        logic [31:0] word_value;
        logic        complete;
        if (!rst_n) begin
            packing <= 32'd0;
            bits <= 14'd0;
            mark_register <= 14'd0;
            mark_in_use <= 14'd0;
            answer_valid <= 5'd0;
            last_request <= 0;
            last_load <= 0;
            for (int i = 0; i < 512; i++) begin
                memory[i] <= 32'd0;
            end
        end else begin
            word_value = packing | ({31'd0, det_bit} << bits[4:0]);
            complete = det_valid && bits[4:0] == 5'd31;

            // A request reads the buffer with this cycle's word written, as the lane's SRAMs do.
            if (dsk_req) begin
                answer[1] <= read_word(dsk_word, mark_in_use, word_value, complete, bits[13:5]);
            end
            answer_valid <= {answer_valid[4:1], dsk_req};
            for (int i = 2; i <= 5; i++) begin
                answer[i] <= answer[i - 1];
            end

            if (det_valid) begin
                bits <= bits + 14'd1;
                packing <= complete ? 32'd0 : word_value;
                if (complete) begin
                    memory[bits[13:5]] <= word_value;
                end
            end

            if (dsk_req) begin
                if (cycle > 0 && last_request == cycle - 1) begin
                    $error("%m: requests in two cycles running at cycle %0d", cycle);
                end
                if (last_load != 0 && cycle - last_load < 2) begin
                    $error("%m: request %0d cycles after mark_load", cycle - last_load);
                end
                last_request <= cycle;
            end
            mark_in_use <= mark_register;
            if (mark_load) begin
                mark_register <= mark_pos;
                last_load <= cycle;
            end
        end
    end

    assign dsk_valid = answer_valid[5];
    assign dsk_data = answer_valid[5] ? answer[5] : 32'hDEAD_BEEF;

    // LANE REGISTERS
    logic [31:0] registers [0:31];
    logic [2:0]  rb_pipe;
    logic [31:0] rb_value [1:3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_pipe <= 3'd0;
            for (int i = 0; i < 32; i++) begin
                registers[i] <= 32'd0;
            end
        end else begin
            rb_pipe <= {rb_pipe[1:0], rb_req};
            if (rb_req) begin
                rb_value[1] <= rb_write ? 32'd0 : registers[rb_addr[6:2]];
                if (rb_addr[7] || rb_addr[1:0] != 2'd0) begin
                    $error("%m: register bus address %h outside the window", rb_addr);
                end
            end
            rb_value[2] <= rb_value[1];
            rb_value[3] <= rb_value[2];
            if (rb_req && rb_write) begin
                registers[rb_addr[6:2]] <= rb_wdata;
            end
        end
    end

    assign rb_ack = rb_pipe[2];
    assign rb_rdata = rb_pipe[2] ? rb_value[3] : 32'hDEAD_BEEF;

    // AFE AND LINKS
    assign afe_gain = {4'h8, smp_data};
    assign afe_offset = {4'h7, ~smp_data};
    assign xtn_dec_out = smp_data[3:0];
    assign xtn_stb_out = smp_data[4];
    assign xts_dec_out = smp_data[7:4];
    assign xts_stb_out = smp_data[5];
    assign scan_out = scan_in ^ {xtn_dec_in, xts_dec_in} ^ {7'd0, xtn_stb_in ^ xts_stb_in};

endmodule
