--- a/rtl/rdc_front.v
+++ b/rtl/rdc_front.v
@@ -122,6 +122,7 @@
         .e       (e),
         .e_valid (e_valid),
         .tr_en   (tr_en),
+        .acquiring (~hangup_rest),
         .kp      (tr_kp),
         .ki      (tr_ki),
         .w       (w),
@@ -137,6 +138,7 @@
         .m        (dec_out),
         .level    (decision_level),
         .level3   (decision_level3),
+        .freq     (freq),
         .jump     (phase_jump),
         .rest     (hangup_rest)
     );
--- a/rtl/rdc_hangup.v
+++ b/rtl/rdc_hangup.v
@@ -8,6 +8,7 @@
     input      [3:0]  m,             // signed
     input      [9:0]  level,         // LEVEL of the decision m
     input      [11:0] level3,
+    input      [15:0] freq,          // signed, the loop's frequency (integ >>> 8)
     output reg        jump,          // move the phase by half a sample
     output reg        rest
 );
@@ -55,37 +56,51 @@
     end
 
     // WINDOWS
-    // A window is 128 symbols away from level 0. At its end, three windows in a row with 36 errors or more
-    // give a move. Fewer than 16 errors, the third move or the twelfth window put the detector to rest.
+    // A window is 128 symbols away from level 0. At its end 36 errors or more add one to the run, 24 or more
+    // keep it and fewer clear it. A run of three gives a move when the window's last 32 symbols held six errors
+    // or more and the loop's frequency is below 80 (0.12%): a lane whose integrator has learned an offset is
+    // pulling in, not held at the false lock point. Two windows in a row with fewer than 16 errors, the sixth move
+    // or the eighteenth window put the detector to rest: a lane at the false lock point can show one such window.
     reg  [6:0] symbols;
     reg  [5:0] hits;
+    reg  [2:0] recent;
     reg  [1:0] run;
-    reg  [1:0] moves;
-    reg  [3:0] windows;
+    reg  [2:0] moves;
+    reg  [4:0] windows;
+    reg        quiet;
 
     wire [5:0] hits_next = (hits == 6'd63) ? hits : hits + {5'd0, hit};
+    wire       last_quarter = (symbols[6:5] == 2'b11);
+    wire [2:0] recent_next = (recent == 3'd6) ? recent : recent + {2'd0, hit};
     wire       window_end = (symbols == 7'd127);
     wire       high = (hits_next >= 6'd36);
-    wire [1:0] run_next = high ? run + 2'd1 : 2'd0;
-    wire       move = (run_next == 2'd3);
-    wire [1:0] moves_next = moves + {1'b0, move};
-    wire [3:0] windows_next = windows + 4'd1;
+    wire       keep = (hits_next >= 6'd24);
+    wire       few = (hits_next[5:4] == 2'b00);
+    wire [1:0] run_next = high ? ((run == 2'd3) ? run : run + 2'd1) : (keep ? run : 2'd0);
+    wire       slow = freq[15] | (freq < 16'd80);
+    wire       move = (run_next == 2'd3) & (recent_next == 3'd6) & slow;
+    wire [2:0] moves_next = moves + {2'd0, move};
+    wire [4:0] windows_next = windows + 5'd1;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             symbols <= 7'd0;
             hits <= 6'd0;
+            recent <= 3'd0;
             run <= 2'd0;
-            moves <= 2'd0;
-            windows <= 4'd0;
+            moves <= 3'd0;
+            windows <= 5'd0;
+            quiet <= 1'b0;
             rest <= 1'b0;
             jump <= 1'b0;
         end else if (!tr_en) begin
             symbols <= 7'd0;
             hits <= 6'd0;
+            recent <= 3'd0;
             run <= 2'd0;
-            moves <= 2'd0;
-            windows <= 4'd0;
+            moves <= 3'd0;
+            windows <= 5'd0;
+            quiet <= 1'b0;
             rest <= 1'b0;
             jump <= 1'b0;
         end else begin
@@ -94,13 +109,17 @@
                 symbols <= symbols + 7'd1;
                 if (window_end) begin
                     hits <= 6'd0;
+                    recent <= 3'd0;
                     run <= move ? 2'd0 : run_next;
                     moves <= moves_next;
                     windows <= windows_next;
                     jump <= move;
-                    rest <= (hits_next[5:4] == 2'b00) | (moves_next == 2'd3) | (windows_next == 4'd12);
+                    quiet <= few;
+                    rest <= (few & quiet) | (moves_next == 3'd6) | (windows_next == 5'd18);
                 end else begin
                     hits <= hits_next;
+                    if (last_quarter)
+                        recent <= recent_next;
                 end
             end
         end
--- a/rtl/rdc_loop_filter.v
+++ b/rtl/rdc_loop_filter.v
@@ -5,6 +5,8 @@
     input      [13:0] e,             // signed
     input             e_valid,
     input             tr_en,
+    input             acquiring,     // the hang-up detector watches the lane: twice the integral gain, and the
+                                     // integrator stays at -2048 or above
     input      [3:0]  kp,
     input      [3:0]  ki,
     output reg [15:0] w,             // signed
@@ -13,7 +15,11 @@
 
     // SHIFTED ERROR
     wire signed [17:0] scaled = {e, 4'd0};
-    wire signed [17:0] integral_step = scaled >>> ki;
+    // While the lane acquires, the integral path takes one step of KI less, twice its gain: with crosstalk from
+    // unlocked neighbors and noise, a lane at the envelope's 0.5% could otherwise take thousands of symbols to learn
+    // its frequency. KI = 0 stays as it is.
+    wire [3:0]  ki_used = (acquiring && ki != 4'd0) ? ki - 4'd1 : ki;
+    wire signed [17:0] integral_step = scaled >>> ki_used;
     wire signed [17:0] proportional = scaled >>> kp;
 
     // INTEGRATOR
@@ -21,7 +27,13 @@
     reg  [17:0] prop;
     wire [24:0] integ_sum = {integ[23], integ} + {{7{integral_step[17]}}, integral_step};
     wire        integ_over = integ_sum[24] ^ integ_sum[23];
-    wire [23:0] integ_next = integ_over ? {integ_sum[24], {23{~integ_sum[24]}}} : integ_sum[23:0];
+    wire [23:0] integ_sat = integ_over ? {integ_sum[24], {23{~integ_sum[24]}}} : integ_sum[23:0];
+    // While the lane acquires, the integrator is held at -2048 (a frequency of -8, or -0.012%) or above: a symbol
+    // rate above the sample rate is outside the design, and an unlocked lane's detector error must not drive the
+    // frequency the wrong way. The margin below 0 leaves a lane at 0% its excursions on both sides.
+    localparam [23:0] INTEG_FLOOR = 24'hFFF800;
+    wire        integ_low = integ_sat[23] & ~(&integ_sat[22:11]);
+    wire [23:0] integ_next = (acquiring & integ_low) ? INTEG_FLOOR : integ_sat;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
--- a/rtl/rdc_merge.v
+++ b/rtl/rdc_merge.v
@@ -7,6 +7,7 @@
     input  wire [3:0]  queue_present,
     input  wire [59:0] queue_position,
     input  wire [3:0]  queue_overrun,
+    input  wire [3:0]  queue_crossed,   // lanes of the second entry at the overflow limit for its mark
     input  wire        queue_dropped,
     output wire        queue_pop,
     input  wire [59:0] count,           // detected bits of each lane, 15 bits a lane
@@ -187,7 +188,8 @@
     // of the read position, which the 15-bit distance does not show.
     // The overflow rule fires three bits before the overwrite, because a request issued in the three
     // cycles before the count shows it reads the buffer after the lane has written the new word.
-    // A lane with no word left to request in this sector is held to its queued sector's mark instead.
+    // A lane with no word left to request in this sector is held to its queued sector's mark instead, that of the
+    // second entry if the first does not hold the lane. The second entry's limit is the queue's own overrun match.
     genvar g;
     generate
         for (g = 0; g < 4; g = g + 1) begin : g_rule
@@ -200,8 +202,8 @@
             assign checked = open_lanes[g] | (queue_valid & queue_present[g]);
             assign unread_word = open_lanes[g] ? read_position[g*15 + 5 +: 10] : queue_position[g*15 + 5 +: 10];
             assign word_distance = count[g*15 + 5 +: 10] - unread_word;
-            assign overflow_next[g] = checked & bit_valid[g] & (count[g*15 +: 5] == OVERFLOW_BIT)
-                                      & (word_distance == OVERFLOW_WORDS);
+            assign overflow_next[g] = (checked & bit_valid[g] & (count[g*15 +: 5] == OVERFLOW_BIT)
+                                       & (word_distance == OVERFLOW_WORDS)) | (~checked & queue_crossed[g]);
 
             always @(posedge clk or negedge rst_n) begin
                 if (!rst_n) begin
@@ -220,29 +222,31 @@
     // still is, or if that cycle issued its last word (dsk_req). An event just after a load was tested against
     // the queued sector, which the load made current and opened. An event in the cycle after the queue dropped
     // its older entry was tested against the dropped sector, so the queued flag clears one cycle after the drop.
+    // The queued flag of a lane belongs to the first entry that holds the lane. A load or a drop keeps it for a lane
+    // that the old first entry did not hold, because that lane's flag was taken against the entry that moves up.
     // The counted event is a register of its own, formed a cycle early from the next state of every register it
     // reads, so that the counter's adder starts from a flop; its value in each cycle is that of the rule above.
     reg  [3:0]  counted_current;
     reg  [3:0]  counted_queued;
     reg  [3:0]  counted_current_next;
     reg  [3:0]  counted_queued_next;
+    reg  [3:0]  previous_present;   // queue_present of the cycle before, the dropped entry's lanes after a drop
     wire [3:0]  tested_current = open_lanes | dsk_req;
     wire [3:0]  event_current = overflow & tested_current;
     wire [3:0]  event_queued = overflow & ~tested_current;
     wire [3:0]  tested_current_next = open_lanes_next | dsk_req_next;
     wire [3:0]  event_current_next = overflow_next & tested_current_next;
     wire [3:0]  event_queued_next = overflow_next & ~tested_current_next;
+    wire [3:0]  kept = queue_dropped ? ~previous_present : 4'hF;
+    wire [3:0]  carried = kept & (counted_queued | event_queued);
 
     always @(*) begin
         if (load) begin
-            counted_current_next = queue_dropped ? 4'd0 : counted_queued | event_queued;
-            counted_queued_next = 4'd0;
-        end else if (queue_dropped) begin
-            counted_current_next = counted_current | event_current;
-            counted_queued_next = 4'd0;
+            counted_current_next = carried;
+            counted_queued_next = carried & ~queue_present;
         end else begin
             counted_current_next = counted_current | event_current;
-            counted_queued_next = counted_queued | event_queued;
+            counted_queued_next = carried;
         end
     end
 
@@ -250,10 +254,12 @@
         if (!rst_n) begin
             counted_current <= 4'd0;
             counted_queued <= 4'd0;
+            previous_present <= 4'd0;
             overflow_counted <= 4'd0;
         end else begin
             counted_current <= counted_current_next;
             counted_queued <= counted_queued_next;
+            previous_present <= queue_present;
             overflow_counted <= (event_current_next & ~counted_current_next)
                                 | (event_queued_next & ~counted_queued_next);
         end
--- a/rtl/rdc_phase.v
+++ b/rtl/rdc_phase.v
@@ -35,6 +35,10 @@
     wire        above = ~total[17] & total[16];
 
     // UPDATE
+    // A stuff moves the base point back one sample onto the spare sample, and the next overflow moves it forward
+    // again without a skip. A second stuff before that has no spare sample left: the phase wraps on the same base
+    // point, which drops one symbol, and the loop goes on from the same fraction of a sample, so a lane that has
+    // slipped locks again one symbol on. The clamp flag marks each such wrap for PHASE_CLAMP.
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             mu <= 16'd0;
@@ -49,7 +53,7 @@
             clamp <= symbol & below & b;
             skip_pending <= symbol & above & ~b;
             if (symbol) begin
-                mu <= (below & b) ? 16'd0 : total[15:0];
+                mu <= total[15:0];
                 if (below) begin
                     b <= 1'b1;
                 end else if (above) begin
--- a/rtl/rdc_regbus.v
+++ b/rtl/rdc_regbus.v
@@ -28,7 +28,7 @@
 );
 
     localparam [31:0] IDENTIFIER = 32'h52444301;
-    localparam [31:0] REVISION = 32'd3;
+    localparam [31:0] REVISION = 32'd4;
 
     // LANE ANSWER REGISTERS
     reg  [3:0]   ack;
--- a/rtl/rdc_skew.v
+++ b/rtl/rdc_skew.v
@@ -12,6 +12,7 @@
     output wire [3:0]  queue_present,
     output wire [59:0] queue_position,
     output wire [3:0]  queue_overrun,   // lanes of the queued sector past the overflow limit
+    output wire [3:0]  queue_crossed,   // lanes of the second entry at the overflow limit for its mark
     output reg         queue_dropped,   // the older entry was dropped in the cycle before
     output reg  [3:0]  missing,
     output reg  [55:0] skew             // 14 bits a lane
@@ -343,5 +344,6 @@
     assign queue_present = entry0[63:60];
     assign queue_position = entry0[59:0];
     assign queue_overrun = overrun0;
+    assign queue_crossed = crossed1 & entry1[63:60] & {4{queue_count[1]}};
 
 endmodule
--- a/rtl/rdc_top.v
+++ b/rtl/rdc_top.v
@@ -55,6 +55,7 @@
     wire [3:0]   queue_present;
     wire [59:0]  queue_position;
     wire [3:0]   queue_overrun;
+    wire [3:0]   queue_crossed;
     wire         queue_dropped;
     wire         queue_pop;
     wire [3:0]   missing;
@@ -388,6 +389,7 @@
         .queue_present  (queue_present),
         .queue_position (queue_position),
         .queue_overrun  (queue_overrun),
+        .queue_crossed  (queue_crossed),
         .queue_dropped  (queue_dropped),
         .missing        (missing),
         .skew           (skew)
@@ -401,6 +403,7 @@
         .queue_present  (queue_present),
         .queue_position (queue_position),
         .queue_overrun  (queue_overrun),
+        .queue_crossed  (queue_crossed),
         .queue_dropped  (queue_dropped),
         .queue_pop      (queue_pop),
         .count          (count),
