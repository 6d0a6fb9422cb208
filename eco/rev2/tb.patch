--- a/tb/rdc_tb.sv
+++ b/tb/rdc_tb.sv
@@ -40,7 +40,7 @@ module rdc_tb;
   localparam logic [7:0] DET_COUNT_RC = 8'h7C;
 
   localparam logic [31:0] ID_VALUE = 32'h5244_4301;
-  localparam logic [31:0] REVISION_VALUE = 32'd1;
+  localparam logic [31:0] REVISION_VALUE = 32'd2;
   localparam logic [31:0] SYNC_DEFAULT = 32'h1ACF_FC1D;
   localparam int EQ_TAPS = 7;
 
@@ -963,8 +963,8 @@ module rdc_tb;
 
   // STALL OVER THE LIMIT
   // The reference model gives the overflow events and ERR for the case with its stream from a fixed core cycle,
-  // before any run. The file comes with revision 1's patches, so the bench runs either in the patched copy or from
-  // the project's root, where sign-off runs it and the copy lies under build/eco/src.
+  // before any run. The file comes with revision 2's patches, so the bench runs either in the patched copy or from
+  // the project's root, where sign-off runs it and the copy lies under build/rev2/src.
   localparam int STALL_STREAM_START = 1596;
 
   logic [31:0] stall_expect [0:15];
@@ -973,7 +973,7 @@ module rdc_tb;
     string path = "tests/cases/stall_over/expect.hex";
     int handle = $fopen(path, "r");
     if (handle == 0)
-      path = {"build/eco/src/", path};
+      path = {"build/rev2/src/", path};
     else
       $fclose(handle);
     foreach (stall_expect[i]) stall_expect[i] = '1;
@@ -1027,6 +1027,63 @@ module rdc_tb;
     end
   endtask
 
+  // ERR CLEARED BETWEEN TWO EVENTS OF ONE SECTOR
+  // The stall_over stimulus, whose two overflow events of lane 0 fall in one sector. OVERFLOW is cleared after the
+  // first, and the second must set it again although it is not counted. The write starts CLEAR_AFTER_EVENT core
+  // cycles after the first event, and the read that proves the clear must end before the second.
+  localparam int CLEAR_AFTER_EVENT = 8;
+
+  task automatic wait_core_cycle(input longint core_cycle);
+    while (cycle < release_cycle + 2 + core_cycle)
+      @(posedge clk);
+  endtask
+
+  task automatic test_stall_clear();
+    logic [31:0] data;
+    longint first;
+    longint second;
+    longint cleared;
+    load_stall_expect();
+    first = longint'(stall_expect[3]);
+    second = longint'(stall_expect[4]);
+    if (stall_expect[3] === '1 || stall_expect[4] === '1 || stall_expect[5] !== '1) begin
+      fail("stall_clear needs exactly two overflow events in the model's expectation");
+      return;
+    end
+    load_setup("setup.hex");
+    load_counters("counters.hex");
+    load_codes("codes.hex");
+    code_check = 1'b1;
+    apply_setup();
+    ready_mode = READY_STALL;
+    stall_cycles = OVERFLOW_STALL;
+    set_scoreboard(SCORE_OVERFLOW, 0);
+    start_stream_at(STALL_STREAM_START);
+    $display("stream from core cycle %0d, the model expects overflow events in core cycles %0d and %0d, %0d counted",
+             STALL_STREAM_START, first, second, stall_expect[1]);
+
+    wait_core_cycle(first + CLEAR_AFTER_EVENT);
+    cleared = cycle - release_cycle - 2;
+    reg_write(ERR, 32'h0000_00FF);
+    reg_read(ERR, data);
+    $display("ERR cleared and read from core cycle %0d to %0d", cleared, cycle - release_cycle - 2);
+    if (cycle >= release_cycle + 2 + second)
+      fail($sformatf("the clear of ERR ended in core cycle %0d, not before the second event", cycle - release_cycle - 2));
+    else if (data !== 32'h0)
+      fail($sformatf("ERR is %08h after its clear between the two events", data));
+    check_reg(OVERFLOW_COUNT, 32'd1, "OVERFLOW_COUNT after the first event");
+
+    wait_words(expected_words);
+    repeat (200) @(posedge clk);
+    if (!stall_done)
+      fail("the stall never happened");
+    reg_read(ERR, data);
+    if (data !== stall_expect[2])
+      fail($sformatf("ERR is %08h after the second event, the model expects %08h", data, stall_expect[2]));
+    check_reg(OVERFLOW_COUNT, stall_expect[1], "OVERFLOW_COUNT after the second event");
+    $display("lane 0 words that changed after the overflow: %0d", lane0_changed);
+  endtask
+
   task automatic test_missing_mark();
     logic [31:0] data;
     run_traffic_case(READY_ALWAYS, 0);
@@ -1851,7 +1908,7 @@ module rdc_tb;
 
     case (test_name)
       "workload", "backpressure", "reset_apb": case_dir = "workload";
-      "offset_15k", "stall_over": case_dir = "offset_15k";
+      "offset_15k", "stall_over", "stall_clear": case_dir = "offset_15k";
       "apb_regs": case_dir = "";
       default: case_dir = test_name;
     endcase
@@ -1876,6 +1933,7 @@ module rdc_tb;
       "backpressure": test_backpressure();
       "offset_15k":   test_offset(TOLERATED_STALL, 1'b0);
       "stall_over":   test_offset(OVERFLOW_STALL, 1'b1);
+      "stall_clear":  test_stall_clear();
       "missing_mark": test_missing_mark();
       "reset_core":   test_reset_core();
       "reset_apb":    test_reset_apb();
