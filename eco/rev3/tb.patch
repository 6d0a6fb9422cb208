--- a/tb/rdc_tb.sv
+++ b/tb/rdc_tb.sv
@@ -40,7 +40,7 @@
   localparam logic [7:0] DET_COUNT_RC = 8'h7C;
 
   localparam logic [31:0] ID_VALUE = 32'h5244_4301;
-  localparam logic [31:0] REVISION_VALUE = 32'd2;
+  localparam logic [31:0] REVISION_VALUE = 32'd3;
   localparam logic [31:0] SYNC_DEFAULT = 32'h1ACF_FC1D;
   localparam int EQ_TAPS = 7;
 
@@ -148,19 +148,27 @@
   always @(posedge clk) cycle <= cycle + 1;
 
   // CASE FILES
-  logic [63:0] analog_mem [0:65535];
-  logic [35:0] word_mem [0:8191];
-  logic [35:0] predicted_mem [0:8191];
+  logic [63:0] analog_mem [0:262143];
+  logic [35:0] word_mem [0:32767];
+  logic [35:0] predicted_mem [0:32767];
   logic [43:0] setup_mem [0:127];
   logic [31:0] counter_mem [0:63];
-  logic [95:0] code_mem [0:65535];
+  logic [95:0] code_mem [0:262143];
   logic [31:0] info_mem [0:31];
 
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
@@ -267,7 +276,9 @@
   int          word_errors = 0;
   int          bit_errors = 0;                   // against the transmitted data
   int          lane0_changed = 0;
-  longint      transfer_cycle [0:8191];
+  int          lanes_only_words = 0;             // words judged on their lane alone
+  int          overrun_changed = 0;
+  longint      transfer_cycle [0:32767];
   logic        waiting = 1'b0;
   logic [31:0] held_data;
   logic [1:0]  held_lane;
@@ -285,7 +296,7 @@
   task automatic take_word(input logic [1:0] lane, input logic [31:0] data);
     logic [35:0] truth;
     logic [35:0] reference;
-    if (expect_index >= 8192) begin
+    if (expect_index >= $size(word_mem)) begin
       fail("more words than the memory holds");
       return;
     end
@@ -301,6 +312,8 @@
     end else if (data !== reference[31:0]) begin
       if (score_mode == SCORE_OVERFLOW && lane == 2'd0) begin
         lane0_changed++;
+      end else if (expect_index < lanes_only_words) begin
+        overrun_changed++;
       end else begin
         word_errors++;
         fail($sformatf("word %0d lane %0d: data %08h, expected %08h", expect_index, lane, data,
@@ -963,19 +976,18 @@
 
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
@@ -1202,6 +1214,25 @@
                      EDGE_ERROR_RATE));
   endtask
 
+  // CLEAN-CHANNEL LOCK
+  // The lanes start near the timing detector's false lock point with no noise, crosstalk or frequency
+  // offset, and every lane register but LANE_CTRL keeps its reset value. Each mark begins at the specified
+  // lock time, so every lane must deliver its whole sector as written on the track.
+  task automatic test_lock_clean();
+    for (int k = 0; k < 4; k++) begin
+      check_reg(lane_reg(k, TR_GAIN), 32'h100, $sformatf("lane %0d TR_GAIN at reset", k));
+      check_reg(lane_reg(k, LOOP_SHIFT), 32'h605, $sformatf("lane %0d LOOP_SHIFT at reset", k));
+    end
+    bit_errors = 0;
+    run_traffic_case(READY_ALWAYS, 0);
+    wait_words(expected_words);
+    check_clean_top(1, expected_words);
+    check_skews(6);
+    check_counters();
+    if (bit_errors != 0)
+      fail($sformatf("%0d bit errors against the track", bit_errors));
+  endtask
+
   task automatic test_freq_offsets();
     logic [31:0] data;
     run_traffic_case(READY_ALWAYS, 0);
@@ -1321,6 +1352,79 @@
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
+  // LONG FORMATTER STALL
+  // The formatter stops for 31,451 cycles after word 400 of the first sector, which overruns the sectors that are
+  // read or queued meanwhile. The model gives the run's port, counts and ERR for a stream from a fixed core cycle,
+  // and the index of the first word of the first sector that opens after the stall's end. Words before it are
+  // judged on their lane, and every word from it on must equal the model's detected words.
+  localparam int LONG_STREAM_START = 1596;
+
+  logic [31:0] long_expect [0:15];
+
+  task automatic test_stall_long();
+    longint whole_from;
+    longint port_total;
+    $readmemh(case_file("predicted_on.hex"), predicted_mem);
+    load_setup("setup_on.hex");
+    load_codes("codes_on.hex");
+    foreach (long_expect[i]) long_expect[i] = '1;
+    $readmemh(case_file("expect.hex"), long_expect);
+    if (long_expect[7] === '1) begin
+      fail({"no stall_long expectation in ", case_file("expect.hex")});
+      return;
+    end
+    if (long_expect[0] != 32'(LONG_STREAM_START))
+      fail($sformatf("expect.hex holds the model's run for a stream from cycle %0d, the run starts it in cycle %0d",
+                     long_expect[0], LONG_STREAM_START));
+    whole_from = longint'(long_expect[6]);
+    port_total = longint'(long_expect[2]);
+    if (port_total != longint'(info_mem[12]) || whole_from >= port_total)
+      fail($sformatf("the model's %0d words and whole sectors from word %0d do not fit the %0d predicted words",
+                     port_total, whole_from, info_mem[12]));
+    expected_words = int'(port_total);
+    code_check = 1'b1;
+    apply_setup();
+    ready_mode = READY_STALL;
+    stall_cycles = int'(long_expect[1]);
+    lanes_only_words = int'(whole_from);
+    set_scoreboard(SCORE_PREDICTED, 0);
+    start_stream_at(LONG_STREAM_START);
+    $display("formatter stall of %0d cycles after word %0d", stall_cycles, STALL_AT_WORD);
+    $display("the model expects %0d words in %0d sectors, the last %0d whole from word %0d", port_total,
+             long_expect[3], long_expect[7], whole_from);
+    $display("and OVERFLOW_COUNT %0d, ERR %02h", long_expect[4], long_expect[5]);
+    wait_words(int'(port_total));
+    repeat (2000) @(posedge clk);
+    if (!stall_done)
+      fail("the stall never happened");
+    if (expect_index != int'(port_total))
+      fail($sformatf("%0d words at the port, the model gives %0d", expect_index, port_total));
+    check_reg(ERR, long_expect[5], "ERR");
+    check_reg(OVERFLOW_COUNT, long_expect[4], "OVERFLOW_COUNT");
+    check_reg(SECTOR_COUNT, long_expect[3], "SECTOR_COUNT");
+    $display("%0d words before word %0d differ from the detected words, none after it may", overrun_changed,
+             whole_from);
+    if (overrun_changed == 0)
+      fail("the stall overran no word");
+  endtask
+
   // RESET SWEEPS
   localparam int RESET_SWEEP = 24;
   localparam real RESET_STEP_NS = 11.3;
@@ -1898,6 +2002,105 @@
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
@@ -1909,7 +2112,7 @@
     case (test_name)
       "workload", "backpressure", "reset_apb": case_dir = "workload";
       "offset_15k", "stall_over", "stall_clear": case_dir = "offset_15k";
-      "apb_regs": case_dir = "";
+      "apb_regs", "level_write": case_dir = "";
       default: case_dir = test_name;
     endcase
     $display("test %s, case %s, seed %0d, clk period %0.3f ns", test_name, case_dir, seed, clk_period);
@@ -1942,6 +2145,10 @@
       "freq_offsets": test_freq_offsets();
       "phase_wrap":   test_phase_wrap();
       "sector_queue": test_sector_queue();
+      "lost_lead_mark": test_lost_lead_mark();
+      "stall_long":   test_stall_long();
+      "lock_clean":   test_lock_clean();
+      "level_write":  test_level_write();
       default:
         if (test_name.len() > 5 && test_name.substr(0, 4) == "edge_")
           test_edge();
