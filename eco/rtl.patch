--- a/rtl/rdc_lane_regs.v
+++ b/rtl/rdc_lane_regs.v
@@ -62,6 +62,9 @@
     localparam [5:0] WORD_XT_COEF_N = 6'h0C;
     localparam [5:0] WORD_XT_COEF_S = 6'h0D;
     localparam [5:0] WORD_EQ_COEF = 6'h10;
+    localparam [5:0] WORD_XT_SLIPS_RC = 6'h1D;
+    localparam [5:0] WORD_TR_EVENTS_RC = 6'h1E;
+    localparam [5:0] WORD_DET_COUNT_RC = 6'h1F;
 
     // PORT REGISTERS
     // Byte offset bits 1:0 and write data bits 31:24 are not registered, because accesses are word aligned and no
@@ -118,6 +121,10 @@
     wire write_det_count = write_cycle & (word_access == WORD_DET_COUNT);
     wire write_xt_coef_n = write_cycle & (word_access == WORD_XT_COEF_N);
     wire write_xt_coef_s = write_cycle & (word_access == WORD_XT_COEF_S);
+    wire read_cycle = request_access & ~write_access;
+    wire take_xt_slips = read_cycle & (word_access == WORD_XT_SLIPS_RC);
+    wire take_tr_events = read_cycle & (word_access == WORD_TR_EVENTS_RC);
+    wire take_det_count = read_cycle & (word_access == WORD_DET_COUNT_RC);
 
     // CONFIGURATION REGISTERS
     wire        lane_ctrl_clk;
@@ -294,7 +301,8 @@
     end
 
     // EVENT COUNTERS
-    // Counters hold at their maximum, and a write clears them and drops an event of the same cycle.
+    // Counters hold at their maximum, and a write clears them and drops an event of the same cycle. A read of a
+    // counter's alias restarts it with the event of the cycle in which the value is read, so no event is lost.
     reg [15:0] slips_north;
     reg [15:0] slips_south;
     reg [15:0] skips;
@@ -308,6 +316,9 @@
         end else if (write_xt_slips) begin
             slips_north <= 16'd0;
             slips_south <= 16'd0;
+        end else if (take_xt_slips) begin
+            slips_north <= {15'd0, slip_n};
+            slips_south <= {15'd0, slip_s};
         end else begin
             if (slip_n & ~(&slips_north)) begin
                 slips_north <= slips_north + 16'd1;
@@ -325,6 +336,9 @@
         end else if (write_tr_events) begin
             skips <= 16'd0;
             stuffs <= 16'd0;
+        end else if (take_tr_events) begin
+            skips <= {15'd0, skip};
+            stuffs <= {15'd0, stuff};
         end else begin
             if (skip & ~(&skips)) begin
                 skips <= skips + 16'd1;
@@ -340,6 +354,8 @@
             det_count <= 32'd0;
         end else if (write_det_count) begin
             det_count <= 32'd0;
+        end else if (take_det_count) begin
+            det_count <= {31'd0, det_valid};
         end else if (det_valid & ~(&det_count)) begin
             det_count <= det_count + 32'd1;
         end
@@ -363,6 +379,9 @@
             WORD_XT_SLIPS:    read_value = {slips_south, slips_north};
             WORD_TR_EVENTS:   read_value = {stuffs, skips};
             WORD_DET_COUNT:   read_value = det_count;
+            WORD_XT_SLIPS_RC: read_value = {slips_south, slips_north};
+            WORD_TR_EVENTS_RC: read_value = {stuffs, skips};
+            WORD_DET_COUNT_RC: read_value = det_count;
             WORD_XT_COEF_N:   read_value = {8'd0, coef_north};
             WORD_XT_COEF_S:   read_value = {8'd0, coef_south};
             default:          read_value = 32'd0;
--- a/rtl/rdc_regbus.v
+++ b/rtl/rdc_regbus.v
@@ -27,6 +27,7 @@
 );
 
     localparam [31:0] IDENTIFIER = 32'h52444301;
+    localparam [31:0] REVISION = 32'd1;
 
     // LANE ANSWER REGISTERS
     reg  [3:0]   ack;
@@ -44,6 +45,11 @@
 
     wire         top_access;
     wire         top_write;
+    wire         top_read;
+    wire         take_missing;
+    wire         take_overflow;
+    wire         take_sectors;
+    wire         take_words;
     reg  [31:0]  read_value;
     reg  [31:0]  lane_value;
     reg  [2:0]   missing_events;
@@ -55,6 +61,13 @@
 
     assign top_access = bus_req & ~bus_lane;
     assign top_write = top_access & bus_write;
+    assign top_read = top_access & ~bus_write;
+
+    // READ-TO-CLEAR ALIASES
+    assign take_missing = top_read & (bus_offset == 5'd21);
+    assign take_overflow = top_read & (bus_offset == 5'd22);
+    assign take_sectors = top_read & (bus_offset == 5'd23);
+    assign take_words = top_read & (bus_offset == 5'd28);
 
     // LANE TRANSFERS
     always @(posedge clk or negedge rst_n) begin
@@ -97,14 +110,15 @@
             5'd2: read_value = {22'd0, sector_words};
             5'd3: read_value = sync_pattern;
             5'd4: read_value = {24'd0, err};
-            5'd5: read_value = {16'd0, missing_count};
-            5'd6: read_value = {16'd0, overflow_count};
-            5'd7: read_value = {16'd0, sector_count};
+            5'd5, 5'd21: read_value = {16'd0, missing_count};
+            5'd6, 5'd22: read_value = {16'd0, overflow_count};
+            5'd7, 5'd23: read_value = {16'd0, sector_count};
             5'd8: read_value = {18'd0, skew[13:0]};
             5'd9: read_value = {18'd0, skew[27:14]};
             5'd10: read_value = {18'd0, skew[41:28]};
             5'd11: read_value = {18'd0, skew[55:42]};
-            5'd12: read_value = {word_high, word_low};
+            5'd12, 5'd28: read_value = {word_high, word_low};
+            5'd13: read_value = REVISION;
             default: read_value = 32'd0;
         endcase
     end
@@ -155,6 +169,7 @@
     end
 
     // COUNTERS
+    // A read of a counter's alias restarts it with the events of the cycle in which the value is read.
     always @(*) begin
         missing_events = {2'd0, missing[0]} + {2'd0, missing[1]} + {2'd0, missing[2]} + {2'd0, missing[3]};
         overflow_events = {2'd0, overflow[0]} + {2'd0, overflow[1]} + {2'd0, overflow[2]} + {2'd0, overflow[3]};
@@ -171,6 +186,8 @@
         end else begin
             if (top_write && bus_offset == 5'd5) begin
                 missing_count <= 16'd0;
+            end else if (take_missing) begin
+                missing_count <= {13'd0, missing_events};
             end else if (missing_sum[16]) begin
                 missing_count <= 16'hFFFF;
             end else begin
@@ -179,6 +196,8 @@
 
             if (top_write && bus_offset == 5'd6) begin
                 overflow_count <= 16'd0;
+            end else if (take_overflow) begin
+                overflow_count <= {13'd0, overflow_events};
             end else if (overflow_sum[16]) begin
                 overflow_count <= 16'hFFFF;
             end else begin
@@ -187,6 +206,8 @@
 
             if (top_write && bus_offset == 5'd7) begin
                 sector_count <= 16'd0;
+            end else if (take_sectors) begin
+                sector_count <= {15'd0, sector_done};
             end else if (sector_done && sector_count != 16'hFFFF) begin
                 sector_count <= sector_count + 16'd1;
             end
@@ -206,6 +227,10 @@
             word_low <= 16'd0;
             word_high <= 16'd0;
             low_full <= 1'b0;
+        end else if (take_words) begin
+            word_low <= {15'd0, transfer};
+            word_high <= 16'd0;
+            low_full <= 1'b0;
         end else if (transfer && !word_saturated) begin
             word_low <= word_low + 16'd1;
             low_full <= (word_low == 16'hFFFE);
