--- a/tb/rdc_tb.sv
+++ b/tb/rdc_tb.sv
@@ -13,6 +13,13 @@
   localparam logic [11:0] SECTOR_COUNT   = 12'h01C;
   localparam logic [11:0] SKEW_0         = 12'h020;
   localparam logic [11:0] WORD_COUNT     = 12'h030;
+  localparam logic [11:0] REVISION       = 12'h034;
+
+  // read-to-clear aliases of the top counters
+  localparam logic [11:0] MISSING_COUNT_RC  = 12'h054;
+  localparam logic [11:0] OVERFLOW_COUNT_RC = 12'h058;
+  localparam logic [11:0] SECTOR_COUNT_RC   = 12'h05C;
+  localparam logic [11:0] WORD_COUNT_RC     = 12'h070;
 
   localparam logic [7:0] LANE_CTRL   = 8'h00;
   localparam logic [7:0] TR_GAIN     = 8'h04;
@@ -29,8 +36,11 @@
   localparam logic [7:0] XT_COEF_N   = 8'h30;
   localparam logic [7:0] XT_COEF_S   = 8'h34;
   localparam logic [7:0] EQ_COEF_0   = 8'h40;
+  localparam logic [7:0] XT_SLIPS_RC = 8'h74;
+  localparam logic [7:0] DET_COUNT_RC = 8'h7C;
 
   localparam logic [31:0] ID_VALUE = 32'h5244_4301;
+  localparam logic [31:0] REVISION_VALUE = 32'd1;
   localparam logic [31:0] SYNC_DEFAULT = 32'h1ACF_FC1D;
   localparam int EQ_TAPS = 7;
 
@@ -115,6 +125,7 @@
   int unsigned seed = 1;
   int failures = 0;
   longint cycle = 0;
+  longint release_cycle = 0;                     // cycle at the rst_n release
 
   task automatic fail(input string message);
     failures++;
@@ -262,6 +273,7 @@
   logic [1:0]  held_lane;
   int          hold_errors = 0;
   int          wait_cycles = 0;
+  longint      port_words = 0;                   // words taken since power-on
 
   function automatic int popcount32(input logic [31:0] value);
     int count = 0;
@@ -319,6 +331,7 @@
       end
     end
     if (port_judged && fmt_valid === 1'b1 && fmt_ready) begin
+      port_words++;
       take_word(fmt_lane, fmt_data);
       waiting <= 1'b0;
     end else if (port_judged && fmt_valid === 1'b1) begin
@@ -524,6 +537,7 @@
     #100;
     @(negedge clk);
     rst_n = 1'b1;
+    release_cycle = cycle;
     repeat (8) @(posedge clk);
   endtask
 
@@ -533,6 +547,20 @@
     stream_on <= 1'b1;
   endtask
 
+  // The analog register holds the stream's first value in core cycle start. Core cycle 0 is the first clk cycle
+  // after the core reset synchronizer releases, and ends at the third rising edge after rst_n rises. stream_on is
+  // set at a falling edge, where cycle has counted every rising edge before it.
+  task automatic start_stream_at(input int start);
+    @(negedge clk);
+    if (cycle > release_cycle + longint'(start) + 1)
+      fail($sformatf("set-up ended in core cycle %0d, after the stream's start in cycle %0d", cycle - release_cycle - 2,
+                     start));
+    while (cycle < release_cycle + longint'(start) + 1)
+      @(negedge clk);
+    stream_index <= 0;
+    stream_on <= 1'b1;
+  endtask
+
   task automatic set_scoreboard(input score_mode_t mode, input int first);
     score_mode = mode;
     expect_index = first;
@@ -558,6 +586,190 @@
     check_reg(WORD_COUNT, 32'(words), "WORD_COUNT");
   endtask
 
+  // COUNTER ALIASES DURING TRAFFIC
+  // While the data flows, a second process reads the top counters' aliases and ERR at random spacing. The
+  // running sum of each alias is held between what the bench saw before the access started and after it
+  // returned. The register bus takes the value six clk cycles or more after the APB slave toggles the
+  // request, and WORD_COUNT counts a word one cycle after the port takes it, so the value holds every word
+  // taken before the start. The answer needs several pclk cycles to return, so no later word is in it.
+  // A sector is counted once its last request is issued, when at most 18 of its words (FIFO, second word
+  // register and port register) have not yet crossed the port. ERR and the event counters take an event in
+  // the same cycle, so an event that an ERR read has shown is in every later sum.
+  localparam int WORDS_IN_FLIGHT = 18;
+  localparam int ALIAS_GAP = 24;
+
+  typedef enum int {ALIAS_WORDS, ALIAS_SECTORS, ALIAS_MISSING, ALIAS_OVERFLOW} alias_t;
+
+  logic        reader_stop = 1'b0;
+  logic        reader_running = 1'b0;
+  int          missing_total = 0;                // events that the run's checks expect
+  int          overflow_total = 0;
+  longint      alias_taken [4];
+  int          alias_reads [4];
+  int          alias_misses [4];
+  int          flagged_reads [4];                // alias reads whose bracket starts above zero
+  int          flowing_reads = 0;                // WORD_COUNT alias reads while words crossed the port
+  logic [7:0]  err_seen = '0;
+
+  function automatic string alias_name(input alias_t kind);
+    case (kind)
+      ALIAS_WORDS:   return "WORD_COUNT";
+      ALIAS_SECTORS: return "SECTOR_COUNT";
+      ALIAS_MISSING: return "MISSING_COUNT";
+      default:       return "OVERFLOW_COUNT";
+    endcase
+  endfunction
+
+  function automatic logic [11:0] alias_address(input alias_t kind);
+    case (kind)
+      ALIAS_WORDS:   return WORD_COUNT_RC;
+      ALIAS_SECTORS: return SECTOR_COUNT_RC;
+      ALIAS_MISSING: return MISSING_COUNT_RC;
+      default:       return OVERFLOW_COUNT_RC;
+    endcase
+  endfunction
+
+  // sectors whose last word lies within the first words of the case
+  function automatic int sectors_within(input longint words);
+    int count = 0;
+    if (words >= longint'(info_mem[4]))
+      count++;
+    if (info_mem[3] > 1 && words >= longint'(info_mem[1]))
+      count++;
+    return count;
+  endfunction
+
+  task automatic read_alias(input alias_t kind);
+    logic [31:0] data;
+    longint start_words = port_words;
+    int flagged = (kind == ALIAS_MISSING) ? $countones(err_seen[7:4]) :
+                  (kind == ALIAS_OVERFLOW) ? $countones(err_seen[3:0]) : 0;
+    longint least;
+    longint most;
+    reg_read(alias_address(kind), data);
+    alias_reads[kind]++;
+    if (kind != ALIAS_WORDS && data[31:16] != 0) begin
+      fail($sformatf("%s alias reads %08h, above its 16-bit field", alias_name(kind), data));
+      return;
+    end
+    alias_taken[kind] += longint'(data);
+    case (kind)
+      ALIAS_WORDS: begin
+        least = start_words;
+        most = port_words;
+        if (port_words > start_words)
+          flowing_reads++;
+      end
+      ALIAS_SECTORS: begin
+        least = sectors_within(start_words);
+        most = sectors_within(port_words + WORDS_IN_FLIGHT);
+      end
+      ALIAS_MISSING: begin
+        least = flagged;
+        most = missing_total;
+      end
+      default: begin
+        least = flagged;
+        most = overflow_total;
+      end
+    endcase
+    if (least > 0)
+      flagged_reads[kind]++;
+    if (alias_taken[kind] < least || alias_taken[kind] > most) begin
+      alias_misses[kind]++;
+      if (alias_misses[kind] == 1)
+        fail($sformatf("%s alias reads %0d, so its reads took %0d, outside %0d to %0d", alias_name(kind), data,
+                       alias_taken[kind], least, most));
+    end
+  endtask
+
+  task automatic read_aliases();
+    logic [31:0] data;
+    reader_running = 1'b1;
+    while (!reader_stop) begin
+      int pick = $urandom_range(5);
+      repeat ($urandom_range(ALIAS_GAP)) @(posedge clk);
+      if (reader_stop)
+        break;
+      case (pick)
+        0, 1: read_alias(ALIAS_WORDS);
+        2: read_alias(ALIAS_SECTORS);
+        3: read_alias(ALIAS_MISSING);
+        4: read_alias(ALIAS_OVERFLOW);
+        default: begin
+          reg_read(ERR, data);
+          err_seen |= data[7:0];
+        end
+      endcase
+    end
+    reader_running = 1'b0;
+  endtask
+
+  task automatic start_alias_reader(input int missing, input int overflow);
+    missing_total = missing;
+    overflow_total = overflow;
+    foreach (alias_taken[k]) begin
+      alias_taken[k] = 0;
+      alias_reads[k] = 0;
+      alias_misses[k] = 0;
+      flagged_reads[k] = 0;
+    end
+    if (info_mem[3] < 1 || info_mem[3] > 2)
+      fail($sformatf("the alias brackets know one or two sectors, not %0d", info_mem[3]));
+    reader_stop = 1'b0;
+    fork
+      read_aliases();
+    join_none
+    #0;
+  endtask
+
+  task automatic stop_alias_reader();
+    reader_stop = 1'b1;
+    wait (!reader_running);
+  endtask
+
+  // After traffic, one plain read of each counter holds what the aliases left. Each sum must equal what
+  // the bench saw at the port, or the events that the run expects.
+  task automatic check_alias_sums();
+    logic [31:0] data;
+    longint expected [4];
+    expected[ALIAS_WORDS] = port_words;
+    expected[ALIAS_SECTORS] = sectors_within(port_words);
+    expected[ALIAS_MISSING] = missing_total;
+    expected[ALIAS_OVERFLOW] = overflow_total;
+    reg_read(MISSING_COUNT, data);
+    if (alias_taken[ALIAS_MISSING] + longint'(data) != expected[ALIAS_MISSING])
+      fail($sformatf("MISSING_COUNT alias reads and the final read sum to %0d, the run expects %0d",
+                     alias_taken[ALIAS_MISSING] + longint'(data), expected[ALIAS_MISSING]));
+    reg_read(OVERFLOW_COUNT, data);
+    if (alias_taken[ALIAS_OVERFLOW] + longint'(data) != expected[ALIAS_OVERFLOW])
+      fail($sformatf("OVERFLOW_COUNT alias reads and the final read sum to %0d, the run expects %0d",
+                     alias_taken[ALIAS_OVERFLOW] + longint'(data), expected[ALIAS_OVERFLOW]));
+    reg_read(SECTOR_COUNT, data);
+    if (alias_taken[ALIAS_SECTORS] + longint'(data) != expected[ALIAS_SECTORS])
+      fail($sformatf("SECTOR_COUNT alias reads and the final read sum to %0d, the port showed %0d sectors",
+                     alias_taken[ALIAS_SECTORS] + longint'(data), expected[ALIAS_SECTORS]));
+    reg_read(WORD_COUNT, data);
+    if (alias_taken[ALIAS_WORDS] + longint'(data) != expected[ALIAS_WORDS])
+      fail($sformatf("WORD_COUNT alias reads and the final read sum to %0d, the port took %0d",
+                     alias_taken[ALIAS_WORDS] + longint'(data), expected[ALIAS_WORDS]));
+
+    for (int k = 0; k < 4; k++)
+      $display("%s alias: %0d reads took %0d of %0d, %0d outside their bracket", alias_name(alias_t'(k)),
+               alias_reads[k], alias_taken[k], expected[k], alias_misses[k]);
+    $display("WORD_COUNT alias reads while words crossed the port: %0d", flowing_reads);
+
+    // reads that the checks need before the sums mean anything
+    if (flowing_reads < 20)
+      fail($sformatf("only %0d WORD_COUNT alias reads met words at the port", flowing_reads));
+    if (sectors_within(port_words) > 1 && flagged_reads[ALIAS_SECTORS] == 0)
+      fail("no SECTOR_COUNT alias read followed the end of a sector");
+    if (missing_total > 0 && flagged_reads[ALIAS_MISSING] == 0)
+      fail("no MISSING_COUNT alias read followed the ERR read that showed the missing mark");
+    if (overflow_total > 0 && flagged_reads[ALIAS_OVERFLOW] == 0)
+      fail("no OVERFLOW_COUNT alias read followed the ERR read that showed the overflow");
+  endtask
+
   // LANE COUNTER CHECKS
   // The model's counts are given as a range over the cycles after the data in which the bench
   // reads them, because skips go on at the held loop frequency after the stream ends. Each lane has
@@ -717,13 +929,20 @@
 
   task automatic test_workload();
     run_traffic_case(READY_ALWAYS, 0);
+    start_alias_reader(0, 0);
     wait_words(expected_words);
+    stop_alias_reader();
     report_throughput();
-    check_clean_top(int'(info_mem[3]), expected_words);
+
+    // The alias reads took part of each count, so the plain reads hold only the rest and the full counts
+    // are checked as sums.
+    check_reg(ERR, 32'h0, "ERR");
+    check_alias_sums();
     check_skews(6);
     check_counters();
     check_write_wins();
     check_setup();
+    check_detect_alias();
 
     // counters clear on any write
     reg_write(WORD_COUNT, 32'h0);
@@ -742,21 +961,63 @@
       fail("the ready pattern left too few words waiting");
   endtask
 
+  // STALL OVER THE LIMIT
+  // The reference model gives the overflow events and ERR for the case with its stream from a fixed core cycle,
+  // before any run. The file comes with revision 1's patches, so the bench runs either in the patched copy or from
+  // the project's root, where sign-off runs it and the copy lies under build/eco/src.
+  localparam int STALL_STREAM_START = 1596;
+
+  logic [31:0] stall_expect [0:15];
+
+  task automatic load_stall_expect();
+    string path = "tests/cases/stall_over/expect.hex";
+    int handle = $fopen(path, "r");
+    if (handle == 0)
+      path = {"build/eco/src/", path};
+    else
+      $fclose(handle);
+    foreach (stall_expect[i]) stall_expect[i] = '1;
+    $readmemh(path, stall_expect);
+    if (stall_expect[0] === '1)
+      fail({"no stall_over expectation in ", path});
+    else if (stall_expect[0] != 32'(STALL_STREAM_START))
+      fail($sformatf("expect.hex holds the model's events for a stream from cycle %0d, the run starts it in cycle %0d",
+                     stall_expect[0], STALL_STREAM_START));
+  endtask
+
   task automatic test_offset(input int stall, input logic overflow);
     logic [31:0] data;
-    run_traffic_case(READY_STALL, stall);
-    if (overflow)
-      score_mode = SCORE_OVERFLOW;
+    if (overflow) begin
+      load_stall_expect();
+      load_setup("setup.hex");
+      load_counters("counters.hex");
+      load_codes("codes.hex");
+      code_check = 1'b1;
+      apply_setup();
+      ready_mode = READY_STALL;
+      stall_cycles = stall;
+      set_scoreboard(SCORE_OVERFLOW, 0);
+      start_stream_at(STALL_STREAM_START);
+      start_alias_reader(0, int'(stall_expect[1]));
+      $display("stream from core cycle %0d, the model expects %0d overflow events and ERR %02h", STALL_STREAM_START,
+               stall_expect[1], stall_expect[2]);
+    end else begin
+      run_traffic_case(READY_STALL, stall);
+    end
     $display("formatter stall of %0d cycles after word %0d", stall, STALL_AT_WORD);
     wait_words(expected_words);
+    if (overflow)
+      stop_alias_reader();
     repeat (200) @(posedge clk);
     if (!stall_done)
       fail("the stall never happened");
     if (overflow) begin
       reg_read(ERR, data);
-      if (data !== 32'h1)
-        fail($sformatf("ERR is %08h after a %0d-cycle stall, expected OVERFLOW of lane 0", data, stall));
-      check_reg(OVERFLOW_COUNT, 32'd1, "OVERFLOW_COUNT");
+      if (data !== stall_expect[2])
+        fail($sformatf("ERR is %08h after a %0d-cycle stall, the model expects %08h", data, stall, stall_expect[2]));
+
+      // The alias reads may have taken the overflow, so OVERFLOW_COUNT is checked as their sum with a plain read.
+      check_alias_sums();
       reg_write(OVERFLOW_COUNT, 32'h0);
       check_reg(OVERFLOW_COUNT, 32'h0, "OVERFLOW_COUNT after a write");
       $display("lane 0 words that changed after the overflow: %0d", lane0_changed);
@@ -769,12 +1030,17 @@
   task automatic test_missing_mark();
     logic [31:0] data;
     run_traffic_case(READY_ALWAYS, 0);
+    start_alias_reader(1, 0);
     wait_words(expected_words);
+    stop_alias_reader();
     repeat (200) @(posedge clk);
     check_reg(ERR, 32'h40, "ERR with lane 2's mark missing");
-    check_reg(MISSING_COUNT, 32'd1, "MISSING_COUNT");
-    check_reg(OVERFLOW_COUNT, 32'd0, "OVERFLOW_COUNT");
-    check_reg(SECTOR_COUNT, 32'd2, "SECTOR_COUNT");
+
+    // The alias reads took part of each count, so one missing lane-sector, no overflow and two sectors are
+    // checked as their sums with a plain read.
+    check_alias_sums();
+    if (sectors_within(port_words) != 2)
+      fail($sformatf("the port showed %0d sectors, expected 2", sectors_within(port_words)));
     check_skews(6);
 
     // W1C: writing 0 keeps a bit, writing 1 clears it
@@ -934,6 +1200,41 @@
     end
   endtask
 
+  // A lane detects at most one bit a cycle and, because a skip is always followed by a symbol, at least one
+  // every other cycle. Each read's access stage lies between the cycle in which its APB access was started
+  // and the one in which it returned, which bounds the bits between two reads.
+  localparam int DETECT_GAP = 100;
+
+  task automatic check_detect_alias();
+    logic [31:0] earlier;
+    logic [31:0] taken;
+    logic [31:0] later;
+    longint start [3];
+    longint finish [3];
+    longint grown;
+    for (int k = 0; k < 4; k++) begin
+      start[0] = cycle;
+      reg_read(lane_reg(k, DET_COUNT), earlier);
+      finish[0] = cycle;
+      repeat (DETECT_GAP) @(posedge clk);
+      start[1] = cycle;
+      reg_read(lane_reg(k, DET_COUNT_RC), taken);
+      finish[1] = cycle;
+      repeat (DETECT_GAP) @(posedge clk);
+      start[2] = cycle;
+      reg_read(lane_reg(k, DET_COUNT), later);
+      finish[2] = cycle;
+      grown = longint'(taken) - longint'(earlier);
+      $display("lane %0d DET_COUNT %0d, alias %0d, then %0d", k, earlier, taken, later);
+      if (grown < (start[1] - finish[0]) / 2 || grown > finish[1] - start[0])
+        fail($sformatf("lane %0d DET_COUNT alias reads %0d after a plain read of %0d, expected %0d to %0d more", k,
+                       taken, earlier, (start[1] - finish[0]) / 2, finish[1] - start[0]));
+      if (longint'(later) < (start[2] - finish[1]) / 2 || longint'(later) > finish[2] - start[1])
+        fail($sformatf("lane %0d DET_COUNT reads %0d after its alias, expected %0d to %0d", k, later,
+                       (start[2] - finish[1]) / 2, finish[2] - start[1]));
+    end
+  endtask
+
   task automatic test_phase_wrap();
     run_traffic_case(READY_ALWAYS, 0);
     wait_words(expected_words);
@@ -1360,6 +1661,14 @@
     check_reg(lane_reg(3, XT_SLIPS), 32'hFFFF_0000, "lane 3 XT_SLIPS past its maximum");
     repeat (500) @(posedge clk);
     check_reg(lane_reg(0, XT_SLIPS), 32'h0000_FFFF, "lane 0 XT_SLIPS held at its maximum");
+
+    // the alias returns the held count and restarts it, and a lane recentres at most once a cycle
+    first_cycle = cycle;
+    check_reg(lane_reg(3, XT_SLIPS_RC), 32'hFFFF_0000, "lane 3 XT_SLIPS_RC at its maximum");
+    reg_read(lane_reg(3, XT_SLIPS), second[3]);
+    if (second[3][15:0] != 0 || longint'(second[3][31:16]) > cycle - first_cycle)
+      fail($sformatf("lane 3 XT_SLIPS reads %08h after its alias restarted it, %0d cycles after the alias was asked",
+                     second[3], cycle - first_cycle));
     reg_write(lane_reg(0, XT_SLIPS), 32'h0);
     reg_read(lane_reg(0, XT_SLIPS), second[0]);
     if (second[0] > 32'd40)
@@ -1417,11 +1726,12 @@
     check_reg(CTRL, 32'hF, "CTRL");
     check_reg(SECTOR_WORDS, 32'h200, "SECTOR_WORDS");
     check_reg(SYNC_PATTERN, SYNC_DEFAULT, "SYNC_PATTERN");
+    check_reg(REVISION, REVISION_VALUE, "REVISION");
     check_clean_top(0, 0);
     for (int k = 0; k < 4; k++)
       check_reg(SKEW_0 + 12'(4 * k), 32'h0, "SKEW");
-    for (logic [11:0] offset = 12'h034; offset < 12'h080; offset += 12'h4)
-      check_reg(offset, 32'h0, "unused top offset");
+    for (logic [11:0] offset = 12'h038; offset < 12'h080; offset += 12'h4)
+      check_reg(offset, 32'h0, "unused top offset or idle counter alias");
 
     // lane reset values
     for (int k = 0; k < 4; k++) begin
@@ -1441,7 +1751,7 @@
       for (int j = 0; j < EQ_TAPS; j++)
         check_reg(lane_reg(k, EQ_COEF_0 + 8'(4 * j)), (j == (EQ_TAPS - 1) / 2) ? 32'd256 : 32'd0, "EQ_COEF");
       check_reg(lane_reg(k, 8'h38), 32'h0, "unused lane offset");
-      check_reg(lane_reg(k, 8'h7C), 32'h0, "unused lane offset");
+      check_reg(lane_reg(k, 8'h70), 32'h0, "unused lane offset");
     end
     if (afe_gain !== {4{12'd2048}} || afe_offset !== {4{12'd2048}})
       fail("AFE codes are not 2048 after reset");
@@ -1457,6 +1767,8 @@
     reg_write(SYNC_PATTERN, SYNC_DEFAULT);
     reg_write(ID, 32'h0);
     check_reg(ID, ID_VALUE, "ID after a write");
+    reg_write(REVISION, 32'hFFFF_FFFF);
+    check_reg(REVISION, REVISION_VALUE, "REVISION after a write");
     reg_write(SKEW_0 + 12'h4, 32'h1234);
     check_reg(SKEW_0 + 12'h4, 32'h0, "SKEW_1 after a write");
     reg_write(ERR, 32'hFFFF_FFFF);
