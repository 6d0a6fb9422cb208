--- a/rtl/rdc_merge.v
+++ b/rtl/rdc_merge.v
@@ -15,6 +15,7 @@ module rdc_merge (
     output reg  [3:0]  dsk_req,
     output reg  [8:0]  dsk_word,
     output reg  [3:0]  overflow,
+    output reg  [3:0]  overflow_counted,    // the first event of each lane's sector
     output reg         sector_done
 );
 
@@ -27,6 +28,9 @@ module rdc_merge (
     reg         loading;        // mark_pos reaches the lanes' requests two cycles after mark_load
     reg  [3:0]  present;
     reg  [3:0]  open_lanes;     // lanes with words still to request
+    reg  [3:0]  open_lanes_next;
+    reg  [3:0]  dsk_req_next;
+    wire [3:0]  overflow_next;
     reg  [1:0]  current;
     reg  [9:0]  word;
     reg  [9:0]  last_word;
@@ -137,9 +141,7 @@ module rdc_merge (
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             read_position <= 60'd0;
-            open_lanes <= 4'd0;
         end else if (load) begin
-            open_lanes <= queue_present;
             for (position_lane = 0; position_lane < 4; position_lane = position_lane + 1) begin
                 if (queue_present[position_lane]) begin
                     read_position[position_lane*15 +: 15] <= queue_position[position_lane*15 +: 15];
@@ -151,12 +153,31 @@ module rdc_merge (
                     read_position[position_lane*15 +: 15] <= advanced_position;
                 end
             end
+        end
+    end
+
+    // OPEN LANES AND REQUESTS
+    always @(*) begin
+        open_lanes_next = open_lanes;
+        dsk_req_next = 4'd0;
+        if (load) begin
+            open_lanes_next = queue_present;
+        end else if (issue) begin
+            dsk_req_next[current] = 1'b1;
             if (at_last) begin
-                open_lanes[current] <= 1'b0;
+                open_lanes_next[current] = 1'b0;
             end
         end
     end
 
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            open_lanes <= 4'd0;
+        end else if (load | issue) begin
+            open_lanes <= open_lanes_next;
+        end
+    end
+
     // REQUEST AND OVERFLOW RULES
     // Both are registered, so a lane's rule lags one cycle; a lane is never asked in two cycles running.
     // The overflow rule fires three bits before the overwrite, because a request issued in the three
@@ -174,6 +195,8 @@ module rdc_merge (
             assign checked = open_lanes[g] | (queue_valid & queue_present[g]);
             assign unread_word = open_lanes[g] ? read_position[g*15 + 5 +: 10] : queue_position[g*15 + 5 +: 10];
             assign word_distance = count[g*15 + 5 +: 10] - unread_word;
+            assign overflow_next[g] = checked & bit_valid[g] & (count[g*15 +: 5] == OVERFLOW_BIT)
+                                      & (word_distance == OVERFLOW_WORDS);
 
             always @(posedge clk or negedge rst_n) begin
                 if (!rst_n) begin
@@ -181,13 +204,52 @@ module rdc_merge (
                     overflow[g] <= 1'b0;
                 end else begin
                     eligible[g] <= |distance[14:6];
-                    overflow[g] <= checked & bit_valid[g] & (count[g*15 +: 5] == OVERFLOW_BIT)
-                                   & (word_distance == OVERFLOW_WORDS);
+                    overflow[g] <= overflow_next[g];
                 end
             end
         end
     endgenerate
 
+    // OVERFLOW COUNT RULE
+    // An event belongs to the sector that the rule tested in the cycle before it. The lane was open then if it
+    // still is, or if that cycle issued its last word (dsk_req). An event just after a load was tested against
+    // the queued sector, which the load made current and opened.
+    // The counted event is a register of its own, formed a cycle early from the next state of every register it
+    // reads, so that the counter's adder starts from a flop; its value in each cycle is that of the rule above.
+    reg  [3:0]  counted_current;
+    reg  [3:0]  counted_queued;
+    reg  [3:0]  counted_current_next;
+    reg  [3:0]  counted_queued_next;
+    wire [3:0]  tested_current = open_lanes | dsk_req;
+    wire [3:0]  event_current = overflow & tested_current;
+    wire [3:0]  event_queued = overflow & ~tested_current;
+    wire [3:0]  tested_current_next = open_lanes_next | dsk_req_next;
+    wire [3:0]  event_current_next = overflow_next & tested_current_next;
+    wire [3:0]  event_queued_next = overflow_next & ~tested_current_next;
+
+    always @(*) begin
+        if (load) begin
+            counted_current_next = counted_queued | event_queued;
+            counted_queued_next = 4'd0;
+        end else begin
+            counted_current_next = counted_current | event_current;
+            counted_queued_next = counted_queued | event_queued;
+        end
+    end
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            counted_current <= 4'd0;
+            counted_queued <= 4'd0;
+            overflow_counted <= 4'd0;
+        end else begin
+            counted_current <= counted_current_next;
+            counted_queued <= counted_queued_next;
+            overflow_counted <= (event_current_next & ~counted_current_next)
+                                | (event_queued_next & ~counted_queued_next);
+        end
+    end
+
     // FIFO RESERVATION
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -205,9 +267,8 @@ module rdc_merge (
             mark_load <= 4'd0;
             mark_pos <= 56'd0;
         end else begin
-            dsk_req <= 4'd0;
+            dsk_req <= dsk_req_next;
             if (issue) begin
-                dsk_req[current] <= 1'b1;
                 dsk_word <= word[8:0];
             end
             mark_load <= {4{load}} & queue_present;
--- a/rtl/rdc_regbus.v
+++ b/rtl/rdc_regbus.v
@@ -20,6 +20,7 @@ module rdc_regbus (
     output reg  [9:0]   sector_words,
     output reg  [31:0]  sync_pattern,
     input  wire [3:0]   overflow,
+    input  wire [3:0]   overflow_counted,   // the first event of each lane's sector
     input  wire [3:0]   missing,
     input  wire         sector_done,
     input  wire         transfer,
@@ -27,7 +28,7 @@ module rdc_regbus (
 );
 
     localparam [31:0] IDENTIFIER = 32'h52444301;
-    localparam [31:0] REVISION = 32'd1;
+    localparam [31:0] REVISION = 32'd2;
 
     // LANE ANSWER REGISTERS
     reg  [3:0]   ack;
@@ -169,10 +170,12 @@ module rdc_regbus (
     end
 
     // COUNTERS
+    // OVERFLOW_COUNT takes only the counted overflow events, while ERR takes every one.
     // A read of a counter's alias restarts it with the events of the cycle in which the value is read.
     always @(*) begin
         missing_events = {2'd0, missing[0]} + {2'd0, missing[1]} + {2'd0, missing[2]} + {2'd0, missing[3]};
-        overflow_events = {2'd0, overflow[0]} + {2'd0, overflow[1]} + {2'd0, overflow[2]} + {2'd0, overflow[3]};
+        overflow_events = {2'd0, overflow_counted[0]} + {2'd0, overflow_counted[1]} + {2'd0, overflow_counted[2]}
+                          + {2'd0, overflow_counted[3]};
     end
 
     assign missing_sum = {1'b0, missing_count} + {14'd0, missing_events};
--- a/rtl/rdc_top.v
+++ b/rtl/rdc_top.v
@@ -61,6 +61,7 @@ module rdc_top (
     wire [3:0]   dsk_req;
     wire [8:0]   dsk_word;
     wire [3:0]   overflow;
+    wire [3:0]   overflow_counted;
     wire         sector_done;
     wire         head_valid;
     wire [1:0]   head_lane;
@@ -398,6 +399,7 @@ module rdc_top (
         .dsk_req        (dsk_req),
         .dsk_word       (dsk_word),
         .overflow       (overflow),
+        .overflow_counted (overflow_counted),
         .sector_done    (sector_done)
     );
 
@@ -493,6 +495,7 @@ module rdc_top (
         .sector_words (sector_words),
         .sync_pattern (sync_pattern),
         .overflow     (overflow),
+        .overflow_counted (overflow_counted),
         .missing      (missing),
         .sector_done  (sector_done),
         .transfer     (transfer),
