// Sector windows, mark position queue, skew registers and missing lanes.
module rdc_skew (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [3:0]  lane_en,
    input  wire [3:0]  mark,
    input  wire [59:0] mark_position,   // 15 bits a lane
    input  wire [3:0]  bit_valid,
    input  wire        pop,
    output wire        queue_valid,
    output wire [3:0]  queue_present,
    output wire [59:0] queue_position,
    output reg  [3:0]  missing,
    output reg  [55:0] skew             // 14 bits a lane
);

    localparam [13:0] WINDOW_LAST = 14'd15359;

    // WINDOW STATE
    reg         window_open;
    reg  [1:0]  first;
    reg  [13:0] window_count;
    reg  [3:0]  marked;
    reg  [59:0] window_position;
    reg         closed;
    reg  [3:0]  closed_present;
    reg  [13:0] closed_first;    // first lane's mark position of the sector just closed

    // QUEUE STATE
    reg  [1:0]  queue_count;
    reg  [63:0] entry0;
    reg  [63:0] entry1;

    wire [3:0]  take;
    wire        opening;
    wire        closing;
    wire        first_valid;
    wire [3:0]  marked_next;
    reg  [1:0]  first_take;
    wire [1:0]  first_next;
    wire [59:0] position_next;
    wire        live;
    wire        all_in;
    wire        close;
    wire        push;
    wire [63:0] push_entry;
    integer     lane;

    // MARKS TAKEN
    // A lane that already has a mark in the open window keeps its first one.
    assign take = mark & lane_en & ~({4{window_open}} & marked);
    assign opening = ~window_open & (|take);
    assign first_valid = bit_valid[first];
    assign closing = window_open & first_valid & (window_count == WINDOW_LAST);
    assign marked_next = ({4{window_open}} & marked) | take;

    always @(*) begin
        first_take = 2'd3;
        if (take[2]) begin
            first_take = 2'd2;
        end
        if (take[1]) begin
            first_take = 2'd1;
        end
        if (take[0]) begin
            first_take = 2'd0;
        end
    end

    assign first_next = opening ? first_take : first;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_position
            assign position_next[g*15 +: 15] = take[g] ? mark_position[g*15 +: 15] : window_position[g*15 +: 15];
        end
    endgenerate

    // WINDOW CLOSE
    // The window closes early once every enabled lane has shown its mark.
    assign live = window_open | opening;
    assign all_in = &(marked_next | ~lane_en);
    assign close = live & (closing | all_in);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_open <= 1'b0;
            first <= 2'd0;
            window_count <= 14'd0;
            marked <= 4'd0;
            window_position <= 60'd0;
        end else begin
            window_open <= live & ~close;
            first <= first_next;
            window_position <= position_next;
            if (live && !close) begin
                marked <= marked_next;
            end else begin
                marked <= 4'd0;
            end
            if (opening) begin
                window_count <= 14'd0;
            end else if (window_open && first_valid) begin
                window_count <= window_count + 14'd1;
            end
        end
    end

    // MISSING LANES
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            missing <= 4'd0;
            closed <= 1'b0;
            closed_present <= 4'd0;
            closed_first <= 14'd0;
        end else begin
            closed <= close;
            if (close) begin
                missing <= lane_en & ~marked_next;
                closed_present <= marked_next;
                closed_first <= position_next[first_next*15 +: 14];
            end else begin
                missing <= 4'd0;
            end
        end
    end

    // SKEW REGISTERS
    // Skews are taken one cycle after the close, off the close path. The window positions still hold the
    // closed sector then, because a new window writes them at the end of that cycle at the earliest.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skew <= 56'd0;
        end else if (closed) begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (closed_present[lane]) begin
                    skew[lane*14 +: 14] <= window_position[lane*15 +: 14] - closed_first;
                end else begin
                    skew[lane*14 +: 14] <= 14'd0;
                end
            end
        end
    end

    // MARK POSITION QUEUE
    // A sector enters the queue one cycle after its window closes, to keep the close off the queue's enables.
    // A sector that finds both entries taken is dropped, which only happens after an overflow.
    assign push = closed & (~queue_count[1] | pop);
    assign push_entry = {closed_present, window_position};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 2'd0;
            entry0 <= 64'd0;
            entry1 <= 64'd0;
        end else begin
            queue_count <= queue_count - {1'b0, pop} + {1'b0, push};
            if (pop) begin
                if (queue_count[1]) begin
                    entry0 <= entry1;
                end else begin
                    entry0 <= push_entry;
                end
                if (push) begin
                    entry1 <= push_entry;
                end
            end else if (push) begin
                if (queue_count == 2'd0) begin
                    entry0 <= push_entry;
                end else begin
                    entry1 <= push_entry;
                end
            end
        end
    end

    assign queue_valid = |queue_count;
    assign queue_present = entry0[63:60];
    assign queue_position = entry0[59:0];

endmodule
