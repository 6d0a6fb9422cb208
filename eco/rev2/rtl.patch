--- a/rtl/rdc_merge.v
+++ b/rtl/rdc_merge.v
@@ -15,6 +15,7 @@ module rdc_merge (
     output reg  [3:0]  dsk_req,
     output reg  [8:0]  dsk_word,
     output reg  [3:0]  overflow,
+    output wire [3:0]  overflow_counted,    // the first event of each lane's sector
     output reg         sector_done
 );
 
@@ -188,6 +189,31 @@ module rdc_merge (
         end
     endgenerate
 
+    // OVERFLOW COUNT RULE
+    // An event belongs to the sector that the rule tested in the cycle before it. The lane was open then if it
+    // still is, or if that cycle issued its last word (dsk_req). An event just after a load was tested against
+    // the queued sector, which the load made current and opened.
+    reg  [3:0]  counted_current;
+    reg  [3:0]  counted_queued;
+    wire [3:0]  tested_current = open_lanes | dsk_req;
+    wire [3:0]  event_current = overflow & tested_current;
+    wire [3:0]  event_queued = overflow & ~tested_current;
+
+    assign overflow_counted = (event_current & ~counted_current) | (event_queued & ~counted_queued);
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            counted_current <= 4'd0;
+            counted_queued <= 4'd0;
+        end else if (load) begin
+            counted_current <= counted_queued | event_queued;
+            counted_queued <= 4'd0;
+        end else begin
+            counted_current <= counted_current | event_current;
+            counted_queued <= counted_queued | event_queued;
+        end
+    end
+
     // FIFO RESERVATION
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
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
