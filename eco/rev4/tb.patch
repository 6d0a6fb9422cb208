--- a/tb/rdc_tb.sv
+++ b/tb/rdc_tb.sv
@@ -40,7 +40,7 @@
   localparam logic [7:0] DET_COUNT_RC = 8'h7C;
 
   localparam logic [31:0] ID_VALUE = 32'h5244_4301;
-  localparam logic [31:0] REVISION_VALUE = 32'd3;
+  localparam logic [31:0] REVISION_VALUE = 32'd4;
   localparam logic [31:0] SYNC_DEFAULT = 32'h1ACF_FC1D;
   localparam int EQ_TAPS = 7;
 
@@ -160,15 +160,15 @@
   int expected_words = 0;
 
   // The case files come with the revision patches. From the project's root, where the sign-off runs the bench, the
-  // patched copy under build/rev3/src is read first, because a case that the revision made again differs from the
+  // patched copy under build/rev4/src is read first, because a case that the revision made again differs from the
   // root's own.
   function automatic string case_file(input string name);
     string path = {"tests/cases/", case_dir, "/", name};
-    int handle = $fopen({"build/rev3/src/", path}, "r");
+    int handle = $fopen({"build/rev4/src/", path}, "r");
     if (handle == 0)
       return path;
     $fclose(handle);
-    return {"build/rev3/src/", path};
+    return {"build/rev4/src/", path};
   endfunction
 
   task automatic load_case();
@@ -787,7 +787,7 @@
   // The model's counts are given as a range over the cycles after the data in which the bench
   // reads them, because skips go on at the held loop frequency after the stream ends. Each lane has
   // 14 entries: six ranges, then the stream index of its last phase clamp and the index from which it
-  // clamps in every cycle (all ones for none).
+  // wraps at most CLAMP_REPEAT cycles apart from then on (all ones for none).
   localparam int COUNTER_ENTRIES = 14;
   localparam int CLAMP_MARGIN = 20;
 
@@ -835,8 +835,10 @@
       fail("lane counters were read after the model's window");
   endtask
 
-  // PHASE_CLAMP is W1C. A lane that still clamps in every cycle sets the bit again in the cycle of the
-  // clearing write, so it must stay set; a lane with no clamp since well before the write must read 0.
+  // PHASE_CLAMP is W1C. A lane that keeps wrapping its phase at the spare sample's end must set the bit again
+  // after the clearing write, within the model's CLAMP_REPEAT cycles between its wraps; a lane with no clamp since
+  // well before the write must read 0.
+  localparam int CLAMP_REPEAT = 1024;
   int clamp_clears = 0;
   int clamp_holds = 0;
 
@@ -844,7 +846,7 @@
     logic [31:0] data;
     longint latest_run = 0;
 
-    // wait until every lane that ends up clamping in every cycle has started to
+    // wait until every lane that ends up wrapping again and again has started to
     for (int k = 0; k < 4; k++) begin
       logic [31:0] run_start = counter_mem[COUNTER_ENTRIES * k + 13];
       if (run_start != 32'hFFFF_FFFF && longint'(run_start) > latest_run)
@@ -862,12 +864,17 @@
       if (data[0] !== 1'b1)
         continue;
       reg_write(lane_reg(k, LANE_STATUS), 32'h1);
-      reg_read(lane_reg(k, LANE_STATUS), data);
       if (counter_mem[base + 13] != 32'hFFFF_FFFF && now > run_from + CLAMP_MARGIN) begin
+        longint cleared = longint'(stream_index);
         clamp_holds++;
+        do
+          reg_read(lane_reg(k, LANE_STATUS), data);
+        while (data !== 32'h1 && longint'(stream_index) <= cleared + CLAMP_REPEAT + CLAMP_MARGIN);
         if (data !== 32'h1)
-          fail($sformatf("lane %0d LANE_STATUS %08h after a clear while it clamps in every cycle", k, data));
+          fail($sformatf("lane %0d LANE_STATUS %08h %0d cycles after a clear while it keeps wrapping", k, data,
+                         longint'(stream_index) - cleared));
       end else if (now > last + CLAMP_MARGIN) begin
+        reg_read(lane_reg(k, LANE_STATUS), data);
         clamp_clears++;
         if (data !== 32'h0)
           fail($sformatf("lane %0d LANE_STATUS %08h after a clear, last clamp at sample %0d", k, data, last));
@@ -983,10 +990,10 @@
 
   task automatic load_stall_expect();
     string path = "tests/cases/stall_over/expect.hex";
-    int handle = $fopen({"build/rev3/src/", path}, "r");
+    int handle = $fopen({"build/rev4/src/", path}, "r");
     if (handle != 0) begin
       $fclose(handle);
-      path = {"build/rev3/src/", path};
+      path = {"build/rev4/src/", path};
     end
     foreach (stall_expect[i]) stall_expect[i] = '1;
     $readmemh(path, stall_expect);
@@ -1233,6 +1240,50 @@
       fail($sformatf("%0d bit errors against the track", bit_errors));
   endtask
 
+  // The lanes near half a sample keep their error windows near the hang-up detector's threshold, so each must
+  // be moved off the false lock point in time to deliver its whole sector. Its detection is judged as at the
+  // envelope's corners, against the model's words.
+  task automatic test_lock_hover();
+    for (int k = 0; k < 4; k++)
+      check_reg(lane_reg(k, LOOP_SHIFT), 32'h605, $sformatf("lane %0d LOOP_SHIFT at reset", k));
+    test_edge();
+  endtask
+
+  // Every lane at the envelope's corner of offset, crosstalk and noise starts near half a sample, with the lane
+  // registers at reset but LANE_CTRL and the canceller's, so each loop must pull its integrator to the offset
+  // through the detector errors of its unlocked neighbors and find its mark at the specified lock time. The
+  // detection is judged as at the envelope's corners, against the model's words.
+  task automatic test_lock_corner();
+    for (int k = 0; k < 4; k++) begin
+      check_reg(lane_reg(k, TR_GAIN), 32'h100, $sformatf("lane %0d TR_GAIN at reset", k));
+      check_reg(lane_reg(k, LOOP_SHIFT), 32'h605, $sformatf("lane %0d LOOP_SHIFT at reset", k));
+    end
+    test_edge();
+  endtask
+
+  // A lane at the envelope's corner that pulls its integrator in slowly must be left to its loop, and still find its
+  // mark at the specified lock time. The tracks and noise are those of the envelope sweep's point of seed 304.
+  task automatic test_lock_pull();
+    for (int k = 0; k < 4; k++) begin
+      check_reg(lane_reg(k, TR_GAIN), 32'h100, $sformatf("lane %0d TR_GAIN at reset", k));
+      check_reg(lane_reg(k, LOOP_SHIFT), 32'h605, $sformatf("lane %0d LOOP_SHIFT at reset", k));
+    end
+    test_edge();
+  endtask
+
+  // Two lanes locked with their stuff taken see their symbols come one sample early within the preamble. Each must
+  // drop a symbol at the spare sample's end, lock again and find its mark at the specified lock time; PHASE_CLAMP
+  // must show the wrap.
+  task automatic test_lock_slip();
+    logic [31:0] data;
+    test_edge();
+    for (int k = 0; k < 4; k += 2) begin
+      reg_read(lane_reg(k, LANE_STATUS), data);
+      if (data !== 32'h1)
+        fail($sformatf("lane %0d LANE_STATUS %08h after its wrap at the spare sample's end", k, data));
+    end
+  endtask
+
   task automatic test_freq_offsets();
     logic [31:0] data;
     run_traffic_case(READY_ALWAYS, 0);
@@ -1329,10 +1380,9 @@
     check_clean_top(1, expected_words);
     check_counters();
     check_clamp_clear();
-    $display("PHASE_CLAMP: %0d lanes cleared, %0d lanes set again by a clamp in the clearing cycle", clamp_clears,
-             clamp_holds);
+    $display("PHASE_CLAMP: %0d lanes cleared, %0d lanes set again by a later wrap", clamp_clears, clamp_holds);
     if (clamp_clears == 0 || clamp_holds == 0)
-      fail("the case gives no lane to clear and no lane that clamps in every cycle");
+      fail("the case gives no lane to clear and no lane that keeps wrapping");
     if (stuffs[0] + stuffs[1] == 0)
       fail("the lanes parked at the wrap show no stuffs");
     if (skips[2] == 0 || skips[3] == 0)
@@ -1425,6 +1475,84 @@
       fail("the stall overran no word");
   endtask
 
+  // STALL OVER A QUEUED SECTOR
+  // Lane 2 has no mark in the second and third sectors, and the formatter stops while the merge is held on the second
+  // sector, from before the fourth sector closes until after the fifth has dropped the third. Lane 2's next queued
+  // sector is then the queue's second entry, whose overflow event must set lane 2's ERR.OVERFLOW and count once. The
+  // model gives the stall's core cycles, every word at the port, the registers at the end, and ERR and
+  // OVERFLOW_COUNT on each side of lane 2's event, where no other event lies within the margin.
+  localparam int QUEUED_STREAM_START = 1596;
+
+  logic [31:0] queued_expect [0:15];
+
+  task automatic check_queued_registers(input int first, input string when);
+    logic [31:0] data;
+    reg_read(OVERFLOW_COUNT, data);
+    if (data !== queued_expect[first])
+      fail($sformatf("OVERFLOW_COUNT is %0d %s, the model expects %0d", data, when, queued_expect[first]));
+    reg_read(ERR, data);
+    if (data !== queued_expect[first + 1])
+      fail($sformatf("ERR is %02h %s, the model expects %02h", data, when, queued_expect[first + 1]));
+  endtask
+
+  task automatic test_stall_queued();
+    longint stall_start;
+    longint lane_event;
+    longint margin;
+    $readmemh(case_file("port.hex"), predicted_mem);
+    load_setup("setup_on.hex");
+    load_codes("codes_on.hex");
+    foreach (queued_expect[i]) queued_expect[i] = '1;
+    $readmemh(case_file("expect.hex"), queued_expect);
+    if (queued_expect[13] === '1) begin
+      fail({"no stall_queued expectation in ", case_file("expect.hex")});
+      return;
+    end
+    if (queued_expect[0] != 32'(QUEUED_STREAM_START))
+      fail($sformatf("expect.hex holds the model's run for a stream from cycle %0d, the run starts it in cycle %0d",
+                     queued_expect[0], QUEUED_STREAM_START));
+    stall_start = longint'(queued_expect[1]);
+    lane_event = longint'(queued_expect[8]);
+    margin = longint'(queued_expect[9]);
+    expected_words = int'(queued_expect[3]);
+    code_check = 1'b1;
+    apply_setup();
+    ready_mode = READY_ALWAYS;
+    lanes_only_words = 0;
+    set_scoreboard(SCORE_PREDICTED, 0);
+    start_stream_at(QUEUED_STREAM_START);
+    $display("formatter stall of %0d cycles from core cycle %0d, lane 2's event in cycle %0d", queued_expect[2],
+             stall_start, lane_event);
+    $display("the model expects %0d words in %0d sectors, OVERFLOW_COUNT %0d, ERR %02h", expected_words,
+             queued_expect[4], queued_expect[5], queued_expect[6]);
+
+    // The sink's stall count, set in the cycle before the stall, holds fmt_ready low from the stall's first cycle.
+    @(negedge clk);
+    if (cycle > release_cycle + stall_start + 1)
+      fail($sformatf("the stream started after the stall's first cycle %0d", stall_start));
+    while (cycle < release_cycle + stall_start + 1)
+      @(negedge clk);
+    stall_cycles = int'(queued_expect[2]);
+    stall_left = stall_cycles + 1;
+    stall_done = 1'b1;
+    ready_mode = READY_STALL;
+
+    wait_core_cycle(lane_event - margin);
+    check_queued_registers(10, "before lane 2's event");
+    wait_core_cycle(lane_event + margin / 4);
+    check_queued_registers(12, "after lane 2's event");
+
+    wait_words(expected_words);
+    repeat (2000) @(posedge clk);
+    if (expect_index != expected_words)
+      fail($sformatf("%0d words at the port, the model gives %0d", expect_index, expected_words));
+    check_reg(ERR, queued_expect[6], "ERR");
+    check_reg(OVERFLOW_COUNT, queued_expect[5], "OVERFLOW_COUNT");
+    check_reg(SECTOR_COUNT, queued_expect[4], "SECTOR_COUNT");
+    check_reg(MISSING_COUNT, queued_expect[7], "MISSING_COUNT");
+    check_reg(WORD_COUNT, queued_expect[3], "WORD_COUNT");
+  endtask
+
   // RESET SWEEPS
   localparam int RESET_SWEEP = 24;
   localparam real RESET_STEP_NS = 11.3;
@@ -2147,7 +2275,12 @@
       "sector_queue": test_sector_queue();
       "lost_lead_mark": test_lost_lead_mark();
       "stall_long":   test_stall_long();
+      "stall_queued": test_stall_queued();
       "lock_clean":   test_lock_clean();
+      "lock_hover":   test_lock_hover();
+      "lock_corner":  test_lock_corner();
+      "lock_pull":    test_lock_pull();
+      "lock_slip":    test_lock_slip();
       "level_write":  test_level_write();
       default:
         if (test_name.len() > 5 && test_name.substr(0, 4) == "edge_")
