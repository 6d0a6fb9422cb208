--- a/tb/rdc_tb.sv
+++ b/tb/rdc_tb.sv
@@ -40,7 +40,7 @@
   localparam logic [7:0] DET_COUNT_RC = 8'h7C;
 
   localparam logic [31:0] ID_VALUE = 32'h5244_4301;
-  localparam logic [31:0] REVISION_VALUE = 32'd2;
+  localparam logic [31:0] REVISION_VALUE = 32'd3;
   localparam logic [31:0] SYNC_DEFAULT = 32'h1ACF_FC1D;
   localparam int EQ_TAPS = 7;
 
@@ -159,8 +159,16 @@
   int stream_cycles = 0;
   int expected_words = 0;
 
+  // The case files come with the revision patches. From the project's root, where the sign-off runs the bench, the
+  // patched copy under build/rev3/src is read first, because a case that the revision made again differs from the
+  // root's own.
   function automatic string case_file(input string name);
-    return {"tests/cases/", case_dir, "/", name};
+    string path = {"tests/cases/", case_dir, "/", name};
+    int handle = $fopen({"build/rev3/src/", path}, "r");
+    if (handle == 0)
+      return path;
+    $fclose(handle);
+    return {"build/rev3/src/", path};
   endfunction
 
   task automatic load_case();
@@ -230,6 +238,7 @@
   // falling edge the analog register holds value stream_index - 1, which the AFE converts with the
   // codes now at the ports.
   logic code_check = 1'b0;
+  logic [3:0] code_lanes = 4'hF;               // lanes whose codes the stream's check compares
   int   code_errors = 0;
   int   codes_compared = 0;
 
@@ -239,7 +248,7 @@
       expected = code_mem[stream_index - 1];
       codes_compared++;
       for (int k = 0; k < 4; k++) begin
-        if (afe_gain[12*k +: 12] !== expected[24*k +: 12] || afe_offset[12*k +: 12] !== expected[24*k + 12 +: 12]) begin
+        if (code_lanes[k] && (afe_gain[12*k +: 12] !== expected[24*k +: 12] || afe_offset[12*k +: 12] !== expected[24*k + 12 +: 12])) begin
           code_errors++;
           if (code_errors <= 5)
             fail($sformatf("sample %0d lane %0d: AFE codes %03h %03h, model %03h %03h", stream_index - 1, k,
@@ -963,19 +972,18 @@
 
   // STALL OVER THE LIMIT
   // The reference model gives the overflow events and ERR for the case with its stream from a fixed core cycle,
-  // before any run. The file comes with revision 2's patches, so the bench runs either in the patched copy or from
-  // the project's root, where sign-off runs it and the copy lies under build/rev2/src.
+  // before any run. Its file is read as the case files are.
   localparam int STALL_STREAM_START = 1596;
 
   logic [31:0] stall_expect [0:15];
 
   task automatic load_stall_expect();
     string path = "tests/cases/stall_over/expect.hex";
-    int handle = $fopen(path, "r");
-    if (handle == 0)
-      path = {"build/rev2/src/", path};
-    else
+    int handle = $fopen({"build/rev3/src/", path}, "r");
+    if (handle != 0) begin
       $fclose(handle);
+      path = {"build/rev3/src/", path};
+    end
     foreach (stall_expect[i]) stall_expect[i] = '1;
     $readmemh(path, stall_expect);
     if (stall_expect[0] === '1)
@@ -1321,6 +1329,23 @@
       fail("no canceller recentred");
   endtask
 
+  // LOST LEADING MARK
+  // Lane 1 leads lane 0 by 8,266 bits and lanes 2 and 3 by about 9,000, and its second mark is lost, so its third
+  // mark comes inside the second sector's wait. The second sector must leave lane 1 out and flag it, and every
+  // later sector must pair the same track sector of all four lanes.
+  task automatic test_lost_lead_mark();
+    run_traffic_case(READY_ALWAYS, 0);
+    wait_words(expected_words);
+    repeat (200) @(posedge clk);
+    check_reg(ERR, 32'h20, "ERR with lane 1's second mark lost");
+    check_reg(MISSING_COUNT, 32'd1, "MISSING_COUNT");
+    check_reg(OVERFLOW_COUNT, 32'h0, "OVERFLOW_COUNT");
+    check_reg(SECTOR_COUNT, info_mem[3], "SECTOR_COUNT");
+    check_reg(WORD_COUNT, 32'(expected_words), "WORD_COUNT");
+    check_skews(6);
+    check_counters();
+  endtask
+
   // RESET SWEEPS
   localparam int RESET_SWEEP = 24;
   localparam real RESET_STEP_NS = 11.3;
@@ -1898,6 +1923,105 @@
     check_test_mode();
   endtask
 
+  // LEVEL WRITE
+  // One lane's LEVEL is written while the symbols flow, with the AFE loops on and the timing loop off. The register
+  // bus sets the cycle in which the write lands, so the case holds the lane's codes for every landing in a window.
+  // The lane's codes are recorded from the write on and must equal the model's for one landing, the codes without
+  // the write up to it and the case's codes after it. The other lanes are checked against the stream's case
+  // throughout, and the written lane only up to the write.
+  logic [23:0] level_mem [0:4095];               // {offset, gain} by landing and cycle
+
+  task automatic check_level_codes(input int lane, input int issue, input int landings, input int checked);
+    logic [23:0] observed [];
+    int recorded = landings + checked;
+    int matched = 0;
+    int first_row = -1;
+    int best_row = 0;
+    int best_errors = checked + landings + 1;
+
+    observed = new[recorded];
+    code_lanes[lane] = 1'b0;
+    for (int k = 0; k < recorded; k++) begin
+      @(negedge clk);
+      if (stream_index != issue + 1 + k) begin
+        fail($sformatf("level_write: the stream moved from index %0d to %0d in one cycle", issue + k, stream_index));
+        return;
+      end
+      observed[k] = {afe_offset[12*lane +: 12], afe_gain[12*lane +: 12]};
+    end
+
+    for (int row = 0; row < landings; row++) begin
+      int errors = 0;
+      for (int k = 0; k < row; k++) begin
+        logic [95:0] unchanged = code_mem[issue + k];
+        if (observed[k] !== {unchanged[24*lane + 12 +: 12], unchanged[24*lane +: 12]})
+          errors++;
+      end
+      for (int i = 0; i < checked; i++)
+        if (observed[row + i] !== level_mem[row * checked + i])
+          errors++;
+      if (errors == 0) begin
+        matched++;
+        if (first_row < 0)
+          first_row = row;
+      end
+      if (errors < best_errors) begin
+        best_errors = errors;
+        best_row = row;
+      end
+    end
+
+    if (matched == 0) begin
+      fail($sformatf("level_write: lane %0d codes match the model at no landing of %0d; nearest at stream index %0d with %0d cycles differing",
+                     lane, landings, issue + best_row, best_errors));
+      for (int i = 0; i < checked && i < 5; i++)
+        $display("  %0d cycles after that landing: afe_offset %03h afe_gain %03h, model %03h %03h", i + 1,
+                 observed[best_row + i][23:12], observed[best_row + i][11:0],
+                 level_mem[best_row * checked + i][23:12], level_mem[best_row * checked + i][11:0]);
+    end else begin
+      $display("level_write: lane %0d codes equal the model's for %0d of %0d landings, first at stream index %0d, checked over %0d cycles after it",
+               lane, matched, landings, issue + first_row, checked);
+    end
+  endtask
+
+  task automatic test_level_write();
+    int lane;
+    int issue;
+    int landings;
+    int checked;
+
+    case_dir = "level_write";
+    foreach (info_mem[i]) info_mem[i] = '0;
+    $readmemh(case_file("info.hex"), info_mem);
+    $readmemh(case_file("analog.hex"), analog_mem);
+    foreach (level_mem[i]) level_mem[i] = 'x;
+    $readmemh(case_file("level.hex"), level_mem);
+    stream_cycles = int'(info_mem[0]);
+    lane = int'(info_mem[2]);
+    issue = int'(info_mem[3]);
+    landings = int'(info_mem[4]);
+    checked = int'(info_mem[5]);
+    if (stream_cycles == 0 || landings == 0 || checked == 0 || landings * checked > 4096 || lane > 3) begin
+      fail({"case files missing or empty in ", case_dir});
+      return;
+    end
+
+    load_setup("setup.hex");
+    load_codes("codes.hex");
+    code_check = 1'b1;
+    apply_setup();
+    check_setup();
+    ready_mode = READY_ALWAYS;
+    start_stream();
+    while (stream_index < issue)
+      @(negedge clk);
+    fork
+      reg_write(lane_reg(lane, LEVEL), info_mem[7]);
+      check_level_codes(lane, issue, landings, checked);
+    join
+    check_reg(lane_reg(lane, LEVEL), info_mem[7], "LEVEL after the write");
+  endtask
+
   // MAIN
   initial begin
     real watchdog_ns;
@@ -1909,7 +2033,7 @@
     case (test_name)
       "workload", "backpressure", "reset_apb": case_dir = "workload";
       "offset_15k", "stall_over", "stall_clear": case_dir = "offset_15k";
-      "apb_regs": case_dir = "";
+      "apb_regs", "level_write": case_dir = "";
       default: case_dir = test_name;
     endcase
     $display("test %s, case %s, seed %0d, clk period %0.3f ns", test_name, case_dir, seed, clk_period);
@@ -1942,6 +2066,8 @@
       "freq_offsets": test_freq_offsets();
       "phase_wrap":   test_phase_wrap();
       "sector_queue": test_sector_queue();
+      "lost_lead_mark": test_lost_lead_mark();
+      "level_write":  test_level_write();
       default:
         if (test_name.len() > 5 && test_name.substr(0, 4) == "edge_")
           test_edge();
