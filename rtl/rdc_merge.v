// Merge request scheduler with read positions, request rule and overflow rule.
module rdc_merge (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [9:0]  sector_words,
    input  wire        queue_valid,
    input  wire [3:0]  queue_present,
    input  wire [59:0] queue_position,
    output wire        queue_pop,
    input  wire [59:0] count,           // detected bits of each lane, 15 bits a lane
    input  wire [3:0]  bit_valid,
    input  wire        fifo_pop,
    output reg  [3:0]  mark_load,
    output reg  [55:0] mark_pos,        // 14 bits a lane
    output reg  [3:0]  dsk_req,
    output reg  [8:0]  dsk_word,
    output reg  [3:0]  overflow,
    output reg         sector_done
);

    localparam [4:0] FIFO_WORDS = 5'd16;
    localparam [9:0] OVERFLOW_WORDS = 10'd512;
    localparam [4:0] OVERFLOW_BIT = 5'd29;   // 32 * (floor(R / 32) + 513) - 3

    // SECTOR STATE
    reg         active;
    reg         loading;        // mark_pos reaches the lanes' requests two cycles after mark_load
    reg  [3:0]  present;
    reg  [3:0]  open_lanes;     // lanes with words still to request
    reg  [1:0]  current;
    reg  [9:0]  word;
    reg  [9:0]  last_word;
    reg  [59:0] read_position;  // bit position of each lane's next unread word
    reg  [3:0]  eligible;
    reg  [4:0]  credits;        // FIFO entries neither filled nor reserved

    wire        load;
    wire        issue;
    wire        at_last;
    reg  [3:0]  higher;
    reg  [1:0]  following;
    reg  [1:0]  lowest_present;
    reg  [1:0]  lowest_queued;
    integer     lane;
    integer     position_lane;
    integer     output_lane;

    // ISSUE
    assign load = ~active & queue_valid;
    assign queue_pop = load;
    assign issue = active & ~loading & eligible[current] & (|credits) & ~dsk_req[current];
    assign at_last = (word == last_word);

    always @(*) begin
        higher = 4'd0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (lane > current) begin
                higher[lane] = present[lane];
            end
        end
    end

    always @(*) begin
        following = 2'd3;
        if (higher[2]) begin
            following = 2'd2;
        end
        if (higher[1]) begin
            following = 2'd1;
        end
    end

    always @(*) begin
        lowest_present = 2'd3;
        if (present[2]) begin
            lowest_present = 2'd2;
        end
        if (present[1]) begin
            lowest_present = 2'd1;
        end
        if (present[0]) begin
            lowest_present = 2'd0;
        end
    end

    always @(*) begin
        lowest_queued = 2'd3;
        if (queue_present[2]) begin
            lowest_queued = 2'd2;
        end
        if (queue_present[1]) begin
            lowest_queued = 2'd1;
        end
        if (queue_present[0]) begin
            lowest_queued = 2'd0;
        end
    end

    // SECTOR ORDER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            loading <= 1'b0;
            present <= 4'd0;
            current <= 2'd0;
            word <= 10'd0;
            last_word <= 10'd0;
            sector_done <= 1'b0;
        end else begin
            loading <= load;
            sector_done <= 1'b0;
            if (load) begin
                active <= 1'b1;
                present <= queue_present;
                current <= lowest_queued;
                word <= 10'd0;
                last_word <= sector_words - 10'd1;
            end else if (issue) begin
                if (|higher) begin
                    current <= following;
                end else if (at_last) begin
                    active <= 1'b0;
                    sector_done <= 1'b1;
                end else begin
                    word <= word + 10'd1;
                    current <= lowest_present;
                end
            end
        end
    end

    // READ POSITIONS
    // The issued lane's position is written under a decode of current. Yosys turns a write at current*15
    // into a shift by a negative amount, which the mutant check's simulator misreads.
    wire [14:0] advanced_position = read_position[current*15 +: 15] + 15'd32;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_position <= 60'd0;
            open_lanes <= 4'd0;
        end else if (load) begin
            open_lanes <= queue_present;
            for (position_lane = 0; position_lane < 4; position_lane = position_lane + 1) begin
                if (queue_present[position_lane]) begin
                    read_position[position_lane*15 +: 15] <= queue_position[position_lane*15 +: 15];
                end
            end
        end else if (issue) begin
            for (position_lane = 0; position_lane < 4; position_lane = position_lane + 1) begin
                if (current == position_lane) begin
                    read_position[position_lane*15 +: 15] <= advanced_position;
                end
            end
            if (at_last) begin
                open_lanes[current] <= 1'b0;
            end
        end
    end

    // REQUEST AND OVERFLOW RULES
    // Both are registered, so a lane's rule lags one cycle; a lane is never asked in two cycles running.
    // The overflow rule fires three bits before the overwrite, because a request issued in the three
    // cycles before the count shows it reads the buffer after the lane has written the new word.
    // A lane with no word left to request in this sector is held to its queued sector's mark instead.
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_rule
            wire [14:0] distance;
            wire        checked;
            wire [9:0]  unread_word;
            wire [9:0]  word_distance;

            assign distance = count[g*15 +: 15] - read_position[g*15 +: 15];
            assign checked = open_lanes[g] | (queue_valid & queue_present[g]);
            assign unread_word = open_lanes[g] ? read_position[g*15 + 5 +: 10] : queue_position[g*15 + 5 +: 10];
            assign word_distance = count[g*15 + 5 +: 10] - unread_word;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    eligible[g] <= 1'b0;
                    overflow[g] <= 1'b0;
                end else begin
                    eligible[g] <= |distance[14:6];
                    overflow[g] <= checked & bit_valid[g] & (count[g*15 +: 5] == OVERFLOW_BIT)
                                   & (word_distance == OVERFLOW_WORDS);
                end
            end
        end
    endgenerate

    // FIFO RESERVATION
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credits <= FIFO_WORDS;
        end else begin
            credits <= credits + {4'd0, fifo_pop} - {4'd0, issue};
        end
    end

    // LANE REQUEST REGISTERS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dsk_req <= 4'd0;
            dsk_word <= 9'd0;
            mark_load <= 4'd0;
            mark_pos <= 56'd0;
        end else begin
            dsk_req <= 4'd0;
            if (issue) begin
                dsk_req[current] <= 1'b1;
                dsk_word <= word[8:0];
            end
            mark_load <= {4{load}} & queue_present;
            for (output_lane = 0; output_lane < 4; output_lane = output_lane + 1) begin
                if (load && queue_present[output_lane]) begin
                    mark_pos[output_lane*14 +: 14] <= queue_position[output_lane*15 +: 14];
                end
            end
        end
    end

endmodule
