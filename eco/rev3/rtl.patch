--- a/rtl/rdc_afe_loops.v
+++ b/rtl/rdc_afe_loops.v
@@ -5,8 +5,8 @@
     input             valid,
     input      [9:0]  z,
     input      [3:0]  m,             // signed
-    input      [9:0]  level_q,
-    input      [11:0] level3_q,
+    input      [9:0]  level,         // LEVEL of the decision m
+    input      [11:0] level3,
     input             agc_en,
     input             ofs_en,
     input      [3:0]  agc_shift,
@@ -20,16 +20,16 @@
 );
 
     // SLICER ERROR
-    // m * LEVEL is picked from the multiples, with 3 LEVEL registered in the slicer.
+    // m * LEVEL is picked from the multiples that the slicer keeps with each decision.
     wire [2:0]  magnitude = m[3] ? 3'd0 - m[2:0] : m[2:0];
     reg  [13:0] multiple;
 
     always @(*) begin
         case (magnitude)
-            3'd1: multiple = {4'd0, level_q};
-            3'd2: multiple = {3'd0, level_q, 1'b0};
-            3'd3: multiple = {2'd0, level3_q};
-            3'd4: multiple = {2'd0, level_q, 2'b00};
+            3'd1: multiple = {4'd0, level};
+            3'd2: multiple = {3'd0, level, 1'b0};
+            3'd3: multiple = {2'd0, level3};
+            3'd4: multiple = {2'd0, level, 2'b00};
             default: multiple = 14'd0;
         endcase
     end
--- a/rtl/rdc_front.v
+++ b/rtl/rdc_front.v
@@ -50,8 +50,8 @@
     wire [9:0]  z;
     wire        z_valid;
     wire [9:0]  slice_z;
-    wire [9:0]  level_q;
-    wire [11:0] level3_q;
+    wire [9:0]  decision_level;
+    wire [11:0] decision_level3;
     wire [13:0] e;
     wire        e_valid;
 
@@ -91,16 +91,16 @@
     );
 
     rdc_slicer u_slicer (
-        .clk      (clk),
-        .rst_n    (rst_n),
-        .z        (z),
-        .z_valid  (z_valid),
-        .level    (level),
-        .m        (dec_out),
-        .z_out    (slice_z),
-        .valid    (stb_out),
-        .level_q  (level_q),
-        .level3_q (level3_q)
+        .clk             (clk),
+        .rst_n           (rst_n),
+        .z               (z),
+        .z_valid         (z_valid),
+        .level           (level),
+        .m               (dec_out),
+        .z_out           (slice_z),
+        .valid           (stb_out),
+        .decision_level  (decision_level),
+        .decision_level3 (decision_level3)
     );
 
     rdc_ted u_ted (
@@ -132,8 +132,8 @@
         .valid        (stb_out),
         .z            (slice_z),
         .m            (dec_out),
-        .level_q      (level_q),
-        .level3_q     (level3_q),
+        .level        (decision_level),
+        .level3       (decision_level3),
         .agc_en       (agc_en),
         .ofs_en       (ofs_en),
         .agc_shift    (agc_shift),
--- a/rtl/rdc_regbus.v
+++ b/rtl/rdc_regbus.v
@@ -28,7 +28,7 @@
 );
 
     localparam [31:0] IDENTIFIER = 32'h52444301;
-    localparam [31:0] REVISION = 32'd2;
+    localparam [31:0] REVISION = 32'd3;
 
     // LANE ANSWER REGISTERS
     reg  [3:0]   ack;
--- a/rtl/rdc_skew.v
+++ b/rtl/rdc_skew.v
@@ -4,7 +4,8 @@
     input  wire        rst_n,
     input  wire [3:0]  lane_en,
     input  wire [3:0]  mark,
-    input  wire [59:0] mark_position,   // 15 bits a lane
+    input  wire [63:0] mark_position,   // 16 bits a lane
+    input  wire [63:0] detected,        // 16 bits a lane
     input  wire [3:0]  bit_valid,
     input  wire        pop,
     output wire        queue_valid,
@@ -14,95 +15,195 @@
     output reg  [55:0] skew             // 14 bits a lane
 );
 
-    localparam [13:0] WINDOW_LAST = 14'd15359;
+    localparam [13:0] WAIT_LAST = 14'd15359;     // a lane's 15,360th bit after the opening
+    localparam [13:0] TIMER_LAST = 14'd15487;    // the wait's last cycle, for a lane that gives no bits
 
     // WINDOW STATE
     reg         window_open;
     reg  [1:0]  first;
-    reg  [13:0] window_count;
     reg  [3:0]  marked;
-    reg  [59:0] window_position;
+    reg  [63:0] window_position;
+    reg  [55:0] wait_count;      // each lane's own bits since the opening
+    reg  [3:0]  expired;
+    reg  [13:0] timer;
+
+    // LANE OFFSETS
+    reg         base_valid;
+    reg  [15:0] base;            // taken in the cycle after the mark that sets it
+    reg  [63:0] offset;          // mark position less the sector base, from the lane's last sector
+    reg  [3:0]  offset_valid;
+
+    // CLOSED SECTOR
     reg         closed;
     reg  [3:0]  closed_present;
-    reg  [13:0] closed_first;    // first lane's mark position of the sector just closed
+    reg  [1:0]  closed_first;
+    reg  [63:0] closed_position;
+    reg         closed_held;     // the closed sector had its base
+    reg  [15:0] closed_base;
 
     // QUEUE STATE
     reg  [1:0]  queue_count;
     reg  [63:0] entry0;
     reg  [63:0] entry1;
 
+    wire [63:0] drift;
+    reg  [3:0]  in_line;         // a mark of the lane in this cycle is in line
+    wire [3:0]  last_bit;
+    wire [3:0]  run_out;
+    wire        timeout;
+    wire [3:0]  arriving;
+    wire [3:0]  joining;
+    wire [3:0]  start;
     wire [3:0]  take;
-    wire        opening;
-    wire        closing;
-    wire        first_valid;
-    wire [3:0]  marked_next;
-    reg  [1:0]  first_take;
-    wire [1:0]  first_next;
-    wire [59:0] position_next;
-    wire        live;
-    wire        all_in;
+    wire [3:0]  present;
+    wire [3:0]  settled;
+    wire        fresh;
+    wire        reopen;
     wire        close;
-    wire        push;
+    reg  [1:0]  start_first;
+    wire [1:0]  current_first;
+    wire [3:0]  base_found;
+    reg  [1:0]  base_lane;
+    wire [15:0] base_next;
+    wire        record;
+    wire [15:0] sector_base;
+    wire [63:0] position_take;
     wire [63:0] push_entry;
+    wire        push;
     integer     lane;
 
+    // MARK CHECKS
+    // A mark is in line when it lies within 8,192 bits of its lane's offset from the sector base. The check is made a
+    // cycle ahead, on the position that a mark found in the detector in this cycle would get, to keep the adders off
+    // the close path. It uses the base and offsets of that cycle.
+    genvar g;
+    generate
+        for (g = 0; g < 4; g = g + 1) begin : g_check
+            assign drift[g*16 +: 16] = detected[g*16 +: 16] + 16'd1 - offset[g*16 +: 16] - base;
+            assign last_bit[g] = bit_valid[g] & (wait_count[g*14 +: 14] == WAIT_LAST);
+            assign position_take[g*16 +: 16] = take[g] ? mark_position[g*16 +: 16] : window_position[g*16 +: 16];
+        end
+    endgenerate
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            in_line <= 4'hF;
+        end else begin
+            for (lane = 0; lane < 4; lane = lane + 1) begin
+                in_line[lane] <= ~base_valid | ~offset_valid[lane] | (drift[lane*16+13 +: 3] == 3'b000)
+                               | (drift[lane*16+13 +: 3] == 3'b111);
+            end
+        end
+    end
+
+    assign timeout = timer == TIMER_LAST;
+    assign run_out = expired | last_bit | {4{timeout}};
+
     // MARKS TAKEN
-    // A lane that already has a mark in the open window keeps its first one.
-    assign take = mark & lane_en & ~({4{window_open}} & marked);
-    assign opening = ~window_open & (|take);
-    assign first_valid = bit_valid[first];
-    assign closing = window_open & first_valid & (window_count == WINDOW_LAST);
-    assign marked_next = ({4{window_open}} & marked) | take;
+    // Every enabled mark either joins the open sector or closes it and opens the next one.
+    assign arriving = mark & lane_en;
+    assign joining = arriving & {4{window_open}} & ~marked & ~expired & in_line;
+    assign start = arriving & ~joining;
+    assign fresh = ~window_open & (|start);
+    assign reopen = window_open & (|start);
+    assign take = joining | ({4{~window_open}} & start);
+    assign present = ({4{window_open}} & marked) | take;
 
     always @(*) begin
-        first_take = 2'd3;
-        if (take[2]) begin
-            first_take = 2'd2;
+        start_first = 2'd3;
+        if (start[2]) begin
+            start_first = 2'd2;
         end
-        if (take[1]) begin
-            first_take = 2'd1;
+        if (start[1]) begin
+            start_first = 2'd1;
         end
-        if (take[0]) begin
-            first_take = 2'd0;
+        if (start[0]) begin
+            start_first = 2'd0;
         end
     end
 
-    assign first_next = opening ? first_take : first;
-
-    genvar g;
-    generate
-        for (g = 0; g < 4; g = g + 1) begin : g_position
-            assign position_next[g*15 +: 15] = take[g] ? mark_position[g*15 +: 15] : window_position[g*15 +: 15];
-        end
-    endgenerate
+    assign current_first = window_open ? first : start_first;
 
     // WINDOW CLOSE
-    // The window closes early once every enabled lane has shown its mark.
-    assign live = window_open | opening;
-    assign all_in = &(marked_next | ~lane_en);
-    assign close = live & (closing | all_in);
+    // A sector opened by a later sector's mark stays open for at least one cycle, so one sector closes a cycle.
+    assign settled = present | ({4{window_open}} & run_out) | ~lane_en;
+    assign close = (window_open | fresh) & ((&settled) | reopen);
+
+    // SECTOR BASE
+    // The base comes from window positions, a cycle after the first mark of a lane with an offset, to keep the mark
+    // checks off the select. Marks of the two cycles after that mark join unchecked.
+    assign base_found = marked & offset_valid;
+    assign base_next = window_position[base_lane*16 +: 16] - offset[base_lane*16 +: 16];
+
+    always @(*) begin
+        base_lane = 2'd3;
+        for (lane = 3; lane >= 0; lane = lane - 1) begin
+            if (base_found[lane]) begin
+                base_lane = lane[1:0];
+            end
+        end
+    end
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             window_open <= 1'b0;
             first <= 2'd0;
-            window_count <= 14'd0;
             marked <= 4'd0;
-            window_position <= 60'd0;
+            window_position <= 64'd0;
         end else begin
-            window_open <= live & ~close;
-            first <= first_next;
-            window_position <= position_next;
-            if (live && !close) begin
-                marked <= marked_next;
+            window_open <= close ? reopen : (window_open | fresh);
+            if (|start) begin
+                first <= start_first;
+            end
+            for (lane = 0; lane < 4; lane = lane + 1) begin
+                if (arriving[lane]) begin
+                    window_position[lane*16 +: 16] <= mark_position[lane*16 +: 16];
+                end
+            end
+            if (close) begin
+                marked <= reopen ? start : 4'd0;
             end else begin
-                marked <= 4'd0;
+                marked <= present;
+            end
+        end
+    end
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            base_valid <= 1'b0;
+            base <= 16'd0;
+        end else begin
+            if (close) begin
+                base_valid <= 1'b0;
+            end else if (window_open && !base_valid && (|base_found)) begin
+                base_valid <= 1'b1;
             end
-            if (opening) begin
-                window_count <= 14'd0;
-            end else if (window_open && first_valid) begin
-                window_count <= window_count + 14'd1;
+            if (!base_valid) begin
+                base <= base_next;
+            end
+        end
+    end
+
+    // OWN WAITS
+    // Each lane waits 15,360 of its own bits. Every wait also ends 15,488 cycles after the opening, which a lane at 0.5%
+    // never reaches, so that a lane without bits cannot hold the sector until the first lane's buffer overflows.
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            wait_count <= 56'd0;
+            expired <= 4'd0;
+            timer <= 14'd0;
+        end else if (|start) begin
+            wait_count <= 56'd0;
+            expired <= 4'd0;
+            timer <= 14'd0;
+        end else if (window_open) begin
+            timer <= timer + 14'd1;
+            for (lane = 0; lane < 4; lane = lane + 1) begin
+                if (bit_valid[lane] && !expired[lane]) begin
+                    wait_count[lane*14 +: 14] <= wait_count[lane*14 +: 14] + 14'd1;
+                end
             end
+            expired <= expired | last_bit;
         end
     end
 
@@ -112,32 +213,53 @@
             missing <= 4'd0;
             closed <= 1'b0;
             closed_present <= 4'd0;
-            closed_first <= 14'd0;
+            closed_first <= 2'd0;
+            closed_position <= 64'd0;
+            closed_held <= 1'b0;
+            closed_base <= 16'd0;
         end else begin
             closed <= close;
             if (close) begin
-                missing <= lane_en & ~marked_next;
-                closed_present <= marked_next;
-                closed_first <= position_next[first_next*15 +: 14];
+                missing <= lane_en & ~present;
+                closed_present <= present;
+                closed_first <= current_first;
+                closed_position <= position_take;
+                closed_held <= window_open & (base_valid | (|base_found));
+                closed_base <= base_valid ? base : base_next;
             end else begin
                 missing <= 4'd0;
             end
         end
     end
 
-    // SKEW REGISTERS
-    // Skews are taken one cycle after the close, off the close path. The window positions still hold the
-    // closed sector then, because a new window writes them at the end of that cycle at the earliest.
+    // SKEW REGISTERS AND OFFSETS
+    // Both are taken one cycle after the close, from the closed sector's own copy of the positions. A sector that
+    // closed without a base takes its first lane's position as base, and records offsets only if no lane outside it
+    // has one, so that all offsets keep one base. A lane's offset is kept while it misses sectors and forgotten while
+    // it is disabled.
+    assign record = closed_held | ~(|(offset_valid & ~closed_present));
+    assign sector_base = closed_held ? closed_base : closed_position[closed_first*16 +: 16];
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             skew <= 56'd0;
-        end else if (closed) begin
-            for (lane = 0; lane < 4; lane = lane + 1) begin
-                if (closed_present[lane]) begin
-                    skew[lane*14 +: 14] <= window_position[lane*15 +: 14] - closed_first;
-                end else begin
-                    skew[lane*14 +: 14] <= 14'd0;
+            offset <= 64'd0;
+            offset_valid <= 4'd0;
+        end else begin
+            if (closed) begin
+                for (lane = 0; lane < 4; lane = lane + 1) begin
+                    if (closed_present[lane]) begin
+                        skew[lane*14 +: 14] <= closed_position[lane*16 +: 14] - closed_position[closed_first*16 +: 14];
+                    end else begin
+                        skew[lane*14 +: 14] <= 14'd0;
+                    end
+                    if (closed_present[lane] && record) begin
+                        offset[lane*16 +: 16] <= closed_position[lane*16 +: 16] - sector_base;
+                    end
                 end
+                offset_valid <= (offset_valid | (record ? closed_present : 4'd0)) & lane_en;
+            end else begin
+                offset_valid <= offset_valid & lane_en;
             end
         end
     end
@@ -146,7 +268,14 @@
     // A sector enters the queue one cycle after its window closes, to keep the close off the queue's enables.
     // A sector that finds both entries taken is dropped, which only happens after an overflow.
     assign push = closed & (~queue_count[1] | pop);
-    assign push_entry = {closed_present, window_position};
+
+    generate
+        for (g = 0; g < 4; g = g + 1) begin : g_entry
+            assign push_entry[g*15 +: 15] = closed_position[g*16 +: 15];
+        end
+    endgenerate
+
+    assign push_entry[63:60] = closed_present;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
--- a/rtl/rdc_slicer.v
+++ b/rtl/rdc_slicer.v
@@ -8,13 +8,14 @@
     output reg [3:0]  m,             // signed, -4 to 4
     output reg [9:0]  z_out,         // the sample that m was taken from
     output reg        valid,
-    output reg [9:0]  level_q,
-    output     [11:0] level3_q
+    output reg [9:0]  decision_level,   // the LEVEL that m was taken from
+    output     [11:0] decision_level3
 );
 
     // LEVEL MULTIPLES
     // The odd multiples of the static LEVEL are registered, so that no adder on them lies in front of the compare.
     // Their low bits equal those of LEVEL and are taken from level_q.
+    reg [9:0]  level_q;
     reg [11:1] level3_high;
     reg [12:2] level5_high;
     reg [12:1] level7_high;
@@ -37,7 +38,7 @@
         end
     end
 
-    assign level3_q = {level3_high, level_q[0]};
+    wire [11:0] level3_q = {level3_high, level_q[0]};
     wire [12:0] level5_q = {level5_high, level_q[1:0]};
     wire [12:0] level7_q = {level7_high, level_q[0]};
 
@@ -86,4 +87,21 @@
         end
     end
 
+    // LEVEL OF EACH DECISION
+    // LEVEL and 3 LEVEL are kept beside m, because a write lands in level_q in the cycle that m is registered and
+    // the error must be formed against the same step as the decision.
+    reg [11:1] decision_level3_high;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            decision_level <= 10'd0;
+            decision_level3_high <= 11'd0;
+        end else if (z_valid) begin
+            decision_level <= level_q;
+            decision_level3_high <= level3_high;
+        end
+    end
+
+    assign decision_level3 = {decision_level3_high, decision_level[0]};
+
 endmodule
--- a/rtl/rdc_sync_detect.v
+++ b/rtl/rdc_sync_detect.v
@@ -7,8 +7,9 @@
     input  wire [31:0] sync_pattern,
     input  wire [9:0]  sector_words,
     output reg         mark,
-    output reg  [14:0] mark_position,
-    output reg  [14:0] count,
+    output reg  [15:0] mark_position,
+    output wire [14:0] count,
+    output reg  [15:0] detected,        // detected-bit count, one bit wider than the merge takes
     output reg         bit_valid
 );
 
@@ -18,7 +19,7 @@
     reg [14:0] rest;          // bits of the current sector still to pass unexamined
 
     wire [31:0] shifted;
-    wire [14:0] count_next;
+    wire [15:0] detected_next;
     wire        resting;
     wire        hit;
 
@@ -26,7 +27,8 @@
     assign shifted = {shift, input_bit};
     assign resting = |rest;
     assign hit = input_valid & ~resting & (shifted == sync_pattern);
-    assign count_next = count + 15'd1;
+    assign detected_next = detected + 16'd1;
+    assign count = detected[14:0];
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -42,10 +44,10 @@
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             shift <= 31'd0;
-            count <= 15'd0;
+            detected <= 16'd0;
         end else if (input_valid) begin
             shift <= shifted[30:0];
-            count <= count_next;
+            detected <= detected_next;
         end
     end
 
@@ -64,13 +66,13 @@
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             mark <= 1'b0;
-            mark_position <= 15'd0;
+            mark_position <= 16'd0;
             bit_valid <= 1'b0;
         end else begin
             mark <= hit;
             bit_valid <= input_valid;
             if (hit) begin
-                mark_position <= count_next;
+                mark_position <= detected_next;
             end
         end
     end
--- a/rtl/rdc_top.v
+++ b/rtl/rdc_top.v
@@ -47,8 +47,9 @@
 
     // MERGE
     wire [3:0]   mark;
-    wire [59:0]  mark_position;
+    wire [63:0]  mark_position;         // 16 bits a lane
     wire [59:0]  count;
+    wire [63:0]  detected;
     wire [3:0]   bit_valid;
     wire         queue_valid;
     wire [3:0]   queue_present;
@@ -323,8 +324,9 @@
         .sync_pattern  (sync_pattern),
         .sector_words  (sector_words),
         .mark          (mark[0]),
-        .mark_position (mark_position[14:0]),
+        .mark_position (mark_position[15:0]),
         .count         (count[14:0]),
+        .detected      (detected[15:0]),
         .bit_valid     (bit_valid[0])
     );
 
@@ -336,8 +338,9 @@
         .sync_pattern  (sync_pattern),
         .sector_words  (sector_words),
         .mark          (mark[1]),
-        .mark_position (mark_position[29:15]),
+        .mark_position (mark_position[31:16]),
         .count         (count[29:15]),
+        .detected      (detected[31:16]),
         .bit_valid     (bit_valid[1])
     );
 
@@ -349,8 +352,9 @@
         .sync_pattern  (sync_pattern),
         .sector_words  (sector_words),
         .mark          (mark[2]),
-        .mark_position (mark_position[44:30]),
+        .mark_position (mark_position[47:32]),
         .count         (count[44:30]),
+        .detected      (detected[47:32]),
         .bit_valid     (bit_valid[2])
     );
 
@@ -362,8 +366,9 @@
         .sync_pattern  (sync_pattern),
         .sector_words  (sector_words),
         .mark          (mark[3]),
-        .mark_position (mark_position[59:45]),
+        .mark_position (mark_position[63:48]),
         .count         (count[59:45]),
+        .detected      (detected[63:48]),
         .bit_valid     (bit_valid[3])
     );
 
@@ -374,6 +379,7 @@
         .lane_en        (lane_en),
         .mark           (mark),
         .mark_position  (mark_position),
+        .detected       (detected),
         .bit_valid      (bit_valid),
         .pop            (queue_pop),
         .queue_valid    (queue_valid),
