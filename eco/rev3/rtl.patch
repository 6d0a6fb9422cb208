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
@@ -30,6 +30,8 @@
     output                     phase_clamp,
     output                     skip,
     output                     stuff,
+    output                     phase_jump,
+    output                     hangup_rest,
     output                     slip_n,
     output                     slip_s,
     output     [3:0]           dec_out,
@@ -50,8 +52,8 @@
     wire [9:0]  z;
     wire        z_valid;
     wire [9:0]  slice_z;
-    wire [9:0]  level_q;
-    wire [11:0] level3_q;
+    wire [9:0]  decision_level;
+    wire [11:0] decision_level3;
     wire [13:0] e;
     wire        e_valid;
 
@@ -59,6 +61,7 @@
         .clk    (clk),
         .rst_n  (rst_n),
         .w      (w),
+        .jump   (phase_jump),
         .mu     (phase_mu),
         .b      (phase_b),
         .symbol (symbol),
@@ -91,16 +94,16 @@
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
@@ -125,6 +128,19 @@
         .freq    (freq)
     );
 
+    rdc_hangup u_hangup (
+        .clk      (clk),
+        .rst_n    (rst_n),
+        .tr_en    (tr_en),
+        .valid    (stb_out),
+        .z        (slice_z),
+        .m        (dec_out),
+        .level    (decision_level),
+        .level3   (decision_level3),
+        .jump     (phase_jump),
+        .rest     (hangup_rest)
+    );
+
     // AFE LOOPS
     rdc_afe_loops u_afe_loops (
         .clk          (clk),
@@ -132,8 +148,8 @@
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
--- a/rtl/rdc_hangup.v
+++ b/rtl/rdc_hangup.v
@@ -0,0 +1,109 @@
+// Hang-up detector that moves the timing loop off its false lock point while the lane acquires.
+module rdc_hangup (
+    input             clk,
+    input             rst_n,
+    input             tr_en,
+    input             valid,
+    input      [9:0]  z,
+    input      [3:0]  m,             // signed
+    input      [9:0]  level,         // LEVEL of the decision m
+    input      [11:0] level3,
+    output reg        jump,          // move the phase by half a sample
+    output reg        rest
+);
+
+    // SLICER ERROR
+    wire [2:0]  magnitude = m[3] ? 3'd0 - m[2:0] : m[2:0];
+    reg  [13:0] multiple;
+
+    always @(*) begin
+        case (magnitude)
+            3'd1: multiple = {4'd0, level};
+            3'd2: multiple = {3'd0, level, 1'b0};
+            3'd3: multiple = {2'd0, level3};
+            3'd4: multiple = {2'd0, level, 2'b00};
+            default: multiple = 14'd0;
+        endcase
+    end
+
+    wire [13:0] z_wide = {{4{z[9]}}, z};
+    wire [13:0] error = m[3] ? z_wide + multiple : z_wide - multiple;
+
+    // LIMIT
+    // The limit is 5/16 LEVEL, and an error counts when its magnitude lies above it.
+    wire [13:0] limit = {6'd0, level[9:2]} + {8'd0, level[9:4]};
+    wire [13:0] above = limit - error;
+    wire [13:0] below = error + limit;
+    wire        hit_next = above[13] | below[13];
+
+    reg hit;
+    reg counted;
+    reg hit_valid;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            hit <= 1'b0;
+            counted <= 1'b0;
+            hit_valid <= 1'b0;
+        end else begin
+            hit_valid <= valid;
+            if (valid) begin
+                hit <= hit_next;
+                counted <= (m != 4'd0);
+            end
+        end
+    end
+
+    // WINDOWS
+    // A window is 128 symbols away from level 0. At its end, three windows in a row with 36 errors or more
+    // give a move. Fewer than 16 errors, the third move or the twelfth window put the detector to rest.
+    reg  [6:0] symbols;
+    reg  [5:0] hits;
+    reg  [1:0] run;
+    reg  [1:0] moves;
+    reg  [3:0] windows;
+
+    wire [5:0] hits_next = (hits == 6'd63) ? hits : hits + {5'd0, hit};
+    wire       window_end = (symbols == 7'd127);
+    wire       high = (hits_next >= 6'd36);
+    wire [1:0] run_next = high ? run + 2'd1 : 2'd0;
+    wire       move = (run_next == 2'd3);
+    wire [1:0] moves_next = moves + {1'b0, move};
+    wire [3:0] windows_next = windows + 4'd1;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            symbols <= 7'd0;
+            hits <= 6'd0;
+            run <= 2'd0;
+            moves <= 2'd0;
+            windows <= 4'd0;
+            rest <= 1'b0;
+            jump <= 1'b0;
+        end else if (!tr_en) begin
+            symbols <= 7'd0;
+            hits <= 6'd0;
+            run <= 2'd0;
+            moves <= 2'd0;
+            windows <= 4'd0;
+            rest <= 1'b0;
+            jump <= 1'b0;
+        end else begin
+            jump <= 1'b0;
+            if (hit_valid && counted && !rest) begin
+                symbols <= symbols + 7'd1;
+                if (window_end) begin
+                    hits <= 6'd0;
+                    run <= move ? 2'd0 : run_next;
+                    moves <= moves_next;
+                    windows <= windows_next;
+                    jump <= move;
+                    rest <= (hits_next[5:4] == 2'b00) | (moves_next == 2'd3) | (windows_next == 4'd12);
+                end else begin
+                    hits <= hits_next;
+                end
+            end
+        end
+    end
+
+endmodule
--- a/rtl/rdc_lane.v
+++ b/rtl/rdc_lane.v
@@ -109,6 +109,8 @@
         .phase_clamp  (phase_clamp),
         .skip         (skip),
         .stuff        (stuff),
+        .phase_jump   (),
+        .hangup_rest  (),
         .slip_n       (slip_n),
         .slip_s       (slip_s),
         .dec_out      (dec_out),
--- a/rtl/rdc_merge.v
+++ b/rtl/rdc_merge.v
@@ -6,6 +6,8 @@
     input  wire        queue_valid,
     input  wire [3:0]  queue_present,
     input  wire [59:0] queue_position,
+    input  wire [3:0]  queue_overrun,
+    input  wire        queue_dropped,
     output wire        queue_pop,
     input  wire [59:0] count,           // detected bits of each lane, 15 bits a lane
     input  wire [3:0]  bit_valid,
@@ -28,6 +30,7 @@
     reg         loading;        // mark_pos reaches the lanes' requests two cycles after mark_load
     reg  [3:0]  present;
     reg  [3:0]  open_lanes;     // lanes with words still to request
+    reg  [3:0]  overrun;        // lanes of the current sector past the overflow limit
     reg  [3:0]  open_lanes_next;
     reg  [3:0]  dsk_req_next;
     wire [3:0]  overflow_next;
@@ -180,6 +183,8 @@
 
     // REQUEST AND OVERFLOW RULES
     // Both are registered, so a lane's rule lags one cycle; a lane is never asked in two cycles running.
+    // An overrun lane is requested without the wait, because its count can be any number of buffer laps ahead
+    // of the read position, which the 15-bit distance does not show.
     // The overflow rule fires three bits before the overwrite, because a request issued in the three
     // cycles before the count shows it reads the buffer after the lane has written the new word.
     // A lane with no word left to request in this sector is held to its queued sector's mark instead.
@@ -203,7 +208,7 @@
                     eligible[g] <= 1'b0;
                     overflow[g] <= 1'b0;
                 end else begin
-                    eligible[g] <= |distance[14:6];
+                    eligible[g] <= overrun[g] | (|distance[14:6]);
                     overflow[g] <= overflow_next[g];
                 end
             end
@@ -213,7 +218,8 @@
     // OVERFLOW COUNT RULE
     // An event belongs to the sector that the rule tested in the cycle before it. The lane was open then if it
     // still is, or if that cycle issued its last word (dsk_req). An event just after a load was tested against
-    // the queued sector, which the load made current and opened.
+    // the queued sector, which the load made current and opened. An event in the cycle after the queue dropped
+    // its older entry was tested against the dropped sector, so the queued flag clears one cycle after the drop.
     // The counted event is a register of its own, formed a cycle early from the next state of every register it
     // reads, so that the counter's adder starts from a flop; its value in each cycle is that of the rule above.
     reg  [3:0]  counted_current;
@@ -229,7 +235,10 @@
 
     always @(*) begin
         if (load) begin
-            counted_current_next = counted_queued | event_queued;
+            counted_current_next = queue_dropped ? 4'd0 : counted_queued | event_queued;
+            counted_queued_next = 4'd0;
+        end else if (queue_dropped) begin
+            counted_current_next = counted_current | event_current;
             counted_queued_next = 4'd0;
         end else begin
             counted_current_next = counted_current | event_current;
@@ -250,6 +259,19 @@
         end
     end
 
+    // OVERRUN LANES
+    // The flag holds to the end of the sector. A load takes the queued sector's flags, and the rule's event in
+    // the cycle after the load covers a crossing in the load cycle itself.
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            overrun <= 4'd0;
+        end else if (load) begin
+            overrun <= queue_overrun;
+        end else begin
+            overrun <= overrun | event_current;
+        end
+    end
+
     // FIFO RESERVATION
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
--- a/rtl/rdc_phase.v
+++ b/rtl/rdc_phase.v
@@ -3,6 +3,7 @@
     input             clk,
     input             rst_n,
     input      [15:0] w,             // loop filter output, signed
+    input             jump,          // add half a sample at the next symbol
     output reg [15:0] mu,
     output reg        b,
     output            symbol,        // the interpolator takes a symbol in this cycle
@@ -16,8 +17,20 @@
 
     assign symbol = ~skip_pending;
 
+    // HALF-SAMPLE MOVE
+    // A move that arrives in a skip cycle waits for the symbol.
+    reg half_pending;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            half_pending <= 1'b0;
+        end else begin
+            half_pending <= jump | (half_pending & ~symbol);
+        end
+    end
+
     // NEXT PHASE
-    wire [17:0] total = {2'b00, mu} + {{2{w[15]}}, w};
+    wire [17:0] total = {2'b00, mu} + {{2{w[15]}}, w} + {2'b00, half_pending, 15'd0};
     wire        below = total[17];
     wire        above = ~total[17] & total[16];
 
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
@@ -4,105 +4,213 @@
     input  wire        rst_n,
     input  wire [3:0]  lane_en,
     input  wire [3:0]  mark,
-    input  wire [59:0] mark_position,   // 15 bits a lane
+    input  wire [63:0] mark_position,   // 16 bits a lane
+    input  wire [63:0] detected,        // 16 bits a lane
     input  wire [3:0]  bit_valid,
     input  wire        pop,
     output wire        queue_valid,
     output wire [3:0]  queue_present,
     output wire [59:0] queue_position,
+    output wire [3:0]  queue_overrun,   // lanes of the queued sector past the overflow limit
+    output reg         queue_dropped,   // the older entry was dropped in the cycle before
     output reg  [3:0]  missing,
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
-
+    reg  [3:0]  overrun0;
+    reg  [3:0]  overrun1;
+    wire [3:0]  crossed0;
+    wire [3:0]  crossed1;
+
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
+    wire        drop;
+    wire        shift;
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
             end
-            if (opening) begin
-                window_count <= 14'd0;
-            end else if (window_open && first_valid) begin
-                window_count <= window_count + 14'd1;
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
+            end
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
 
@@ -112,70 +220,128 @@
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
 
     // MARK POSITION QUEUE
     // A sector enters the queue one cycle after its window closes, to keep the close off the queue's enables.
-    // A sector that finds both entries taken is dropped, which only happens after an overflow.
-    assign push = closed & (~queue_count[1] | pop);
-    assign push_entry = {closed_present, window_position};
+    // A sector that finds both entries taken drops the older one. This only happens after an overflow, and the
+    // older entry's data is then further behind the counts than the overflow rule's limit.
+    assign drop = closed & queue_count[1] & ~pop;
+    assign shift = pop | drop;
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
             queue_count <= 2'd0;
             entry0 <= 64'd0;
             entry1 <= 64'd0;
+            overrun0 <= 4'd0;
+            overrun1 <= 4'd0;
+            queue_dropped <= 1'b0;
         end else begin
-            queue_count <= queue_count - {1'b0, pop} + {1'b0, push};
-            if (pop) begin
+            queue_count <= queue_count - {1'b0, pop} + {1'b0, closed} - {1'b0, drop};
+            queue_dropped <= drop;
+            if (shift) begin
                 if (queue_count[1]) begin
                     entry0 <= entry1;
+                    overrun0 <= overrun1 | crossed1;
                 end else begin
                     entry0 <= push_entry;
+                    overrun0 <= 4'd0;
                 end
-                if (push) begin
+                if (closed) begin
                     entry1 <= push_entry;
+                    overrun1 <= 4'd0;
                 end
-            end else if (push) begin
+            end else if (closed) begin
                 if (queue_count == 2'd0) begin
                     entry0 <= push_entry;
+                    overrun0 <= 4'd0;
                 end else begin
                     entry1 <= push_entry;
+                    overrun1 <= 4'd0;
+                    overrun0 <= overrun0 | crossed0;
                 end
+            end else begin
+                overrun0 <= overrun0 | crossed0;
+                overrun1 <= overrun1 | crossed1;
             end
         end
     end
 
+    // QUEUE OVERRUN
+    // An entry's lane is overrun once its count meets the overflow rule's limit for the mark, which is the word
+    // address of the mark plus 16,413 bits (bit 14 inverted and the low five bits 29). The count moves a bit at a
+    // time, so the exact match never misses, and the flag holds through any number of buffer laps.
+    genvar h;
+    generate
+        for (h = 0; h < 4; h = h + 1) begin : g_overrun
+            assign crossed0[h] = bit_valid[h]
+                                 & (detected[h*16 +: 15] == {~entry0[h*15 + 14], entry0[h*15 + 5 +: 9], 5'd29});
+            assign crossed1[h] = bit_valid[h]
+                                 & (detected[h*16 +: 15] == {~entry1[h*15 + 14], entry1[h*15 + 5 +: 9], 5'd29});
+        end
+    endgenerate
+
     assign queue_valid = |queue_count;
     assign queue_present = entry0[63:60];
     assign queue_position = entry0[59:0];
+    assign queue_overrun = overrun0;
 
 endmodule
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
@@ -47,12 +47,15 @@
 
     // MERGE
     wire [3:0]   mark;
-    wire [59:0]  mark_position;
+    wire [63:0]  mark_position;         // 16 bits a lane
     wire [59:0]  count;
+    wire [63:0]  detected;
     wire [3:0]   bit_valid;
     wire         queue_valid;
     wire [3:0]   queue_present;
     wire [59:0]  queue_position;
+    wire [3:0]   queue_overrun;
+    wire         queue_dropped;
     wire         queue_pop;
     wire [3:0]   missing;
     wire [55:0]  skew;
@@ -323,8 +326,9 @@
         .sync_pattern  (sync_pattern),
         .sector_words  (sector_words),
         .mark          (mark[0]),
-        .mark_position (mark_position[14:0]),
+        .mark_position (mark_position[15:0]),
         .count         (count[14:0]),
+        .detected      (detected[15:0]),
         .bit_valid     (bit_valid[0])
     );
 
@@ -336,8 +340,9 @@
         .sync_pattern  (sync_pattern),
         .sector_words  (sector_words),
         .mark          (mark[1]),
-        .mark_position (mark_position[29:15]),
+        .mark_position (mark_position[31:16]),
         .count         (count[29:15]),
+        .detected      (detected[31:16]),
         .bit_valid     (bit_valid[1])
     );
 
@@ -349,8 +354,9 @@
         .sync_pattern  (sync_pattern),
         .sector_words  (sector_words),
         .mark          (mark[2]),
-        .mark_position (mark_position[44:30]),
+        .mark_position (mark_position[47:32]),
         .count         (count[44:30]),
+        .detected      (detected[47:32]),
         .bit_valid     (bit_valid[2])
     );
 
@@ -362,8 +368,9 @@
         .sync_pattern  (sync_pattern),
         .sector_words  (sector_words),
         .mark          (mark[3]),
-        .mark_position (mark_position[59:45]),
+        .mark_position (mark_position[63:48]),
         .count         (count[59:45]),
+        .detected      (detected[63:48]),
         .bit_valid     (bit_valid[3])
     );
 
@@ -374,11 +381,14 @@
         .lane_en        (lane_en),
         .mark           (mark),
         .mark_position  (mark_position),
+        .detected       (detected),
         .bit_valid      (bit_valid),
         .pop            (queue_pop),
         .queue_valid    (queue_valid),
         .queue_present  (queue_present),
         .queue_position (queue_position),
+        .queue_overrun  (queue_overrun),
+        .queue_dropped  (queue_dropped),
         .missing        (missing),
         .skew           (skew)
     );
@@ -390,6 +400,8 @@
         .queue_valid    (queue_valid),
         .queue_present  (queue_present),
         .queue_position (queue_position),
+        .queue_overrun  (queue_overrun),
+        .queue_dropped  (queue_dropped),
         .queue_pop      (queue_pop),
         .count          (count),
         .bit_valid      (bit_valid),
