--- a/tests/cases/rev4_bad/corner_rule.patch
+++ b/tests/cases/rev4_bad/corner_rule.patch
@@ -0,0 +1,58 @@
+--- a/rtl/rdc_hangup.v
++++ b/rtl/rdc_hangup.v
+@@ -8,7 +8,7 @@
+     input      [3:0]  m,             // signed
+     input      [9:0]  level,         // LEVEL of the decision m
+     input      [11:0] level3,
+-    input      [15:0] freq,          // signed, the loop's frequency (integ >>> 8)
++    input      [15:0] freq,          // signed, the loop's frequency (integ >>> 8), unread by this rule
+     output reg        jump,          // move the phase by half a sample
+     output reg        rest
+ );
+@@ -58,9 +58,7 @@
+     // WINDOWS
+     // A window is 128 symbols away from level 0. At its end 36 errors or more add one to the run, 24 or more
+     // keep it and fewer clear it. A run of three gives a move when the window's last 32 symbols held six errors
+-    // or more and the loop's frequency is below 80 (0.12%): a lane whose integrator has learned an offset is
+-    // pulling in, not held at the false lock point. Fewer than 16 errors, the sixth move or the eighteenth window
+-    // put the detector to rest.
++    // or more. Fewer than 16 errors, the sixth move or the eighteenth window put the detector to rest.
+     reg  [6:0] symbols;
+     reg  [5:0] hits;
+     reg  [2:0] recent;
+@@ -75,8 +73,7 @@
+     wire       high = (hits_next >= 6'd36);
+     wire       keep = (hits_next >= 6'd24);
+     wire [1:0] run_next = high ? ((run == 2'd3) ? run : run + 2'd1) : (keep ? run : 2'd0);
+-    wire       slow = freq[15] | (freq < 16'd80);
+-    wire       move = (run_next == 2'd3) & (recent_next == 3'd6) & slow;
++    wire       move = (run_next == 2'd3) & (recent_next == 3'd6);
+     wire [2:0] moves_next = moves + {2'd0, move};
+     wire [4:0] windows_next = windows + 5'd1;
+ 
+--- a/rtl/rdc_loop_filter.v
++++ b/rtl/rdc_loop_filter.v
+@@ -5,7 +5,7 @@
+     input      [13:0] e,             // signed
+     input             e_valid,
+     input             tr_en,
+-    input             acquiring,     // the hang-up detector watches the lane: the integrator stays at -2048 or above
++    input             acquiring,     // unread by this rule
+     input      [3:0]  kp,
+     input      [3:0]  ki,
+     output reg [15:0] w,             // signed
+@@ -22,13 +22,7 @@
+     reg  [17:0] prop;
+     wire [24:0] integ_sum = {integ[23], integ} + {{7{integral_step[17]}}, integral_step};
+     wire        integ_over = integ_sum[24] ^ integ_sum[23];
+-    wire [23:0] integ_sat = integ_over ? {integ_sum[24], {23{~integ_sum[24]}}} : integ_sum[23:0];
+-    // While the lane acquires, the integrator is held at -2048 (a frequency of -8, or -0.012%) or above: a symbol
+-    // rate above the sample rate is outside the design, and an unlocked lane's detector error must not drive the
+-    // frequency the wrong way. The margin below 0 leaves a lane at 0% its excursions on both sides.
+-    localparam [23:0] INTEG_FLOOR = 24'hFFF800;
+-    wire        integ_low = integ_sat[23] & ~(&integ_sat[22:11]);
+-    wire [23:0] integ_next = (acquiring & integ_low) ? INTEG_FLOOR : integ_sat;
++    wire [23:0] integ_next = integ_over ? {integ_sum[24], {23{~integ_sum[24]}}} : integ_sum[23:0];
+ 
+     always @(posedge clk or negedge rst_n) begin
+         if (!rst_n) begin
--- a/tests/cases/rev4_bad/lock_rule.patch
+++ b/tests/cases/rev4_bad/lock_rule.patch
@@ -0,0 +1,89 @@
+--- a/rtl/rdc_hangup.v
++++ b/rtl/rdc_hangup.v
+@@ -8,7 +8,7 @@
+     input      [3:0]  m,             // signed
+     input      [9:0]  level,         // LEVEL of the decision m
+     input      [11:0] level3,
+-    input      [15:0] freq,          // signed, the loop's frequency (integ >>> 8)
++    input      [15:0] freq,          // signed, the loop's frequency (integ >>> 8), unread by this rule
+     output reg        jump,          // move the phase by half a sample
+     output reg        rest
+ );
+@@ -56,47 +56,37 @@
+     end
+ 
+     // WINDOWS
+-    // A window is 128 symbols away from level 0. At its end 36 errors or more add one to the run, 24 or more
+-    // keep it and fewer clear it. A run of three gives a move when the window's last 32 symbols held six errors
+-    // or more and the loop's frequency is below 80 (0.12%): a lane whose integrator has learned an offset is
+-    // pulling in, not held at the false lock point. Fewer than 16 errors, the sixth move or the eighteenth window
+-    // put the detector to rest.
++    // A window is 128 symbols away from level 0. At its end, three windows in a row with 36 errors or more
++    // give a move. Fewer than 16 errors, the third move or the twelfth window put the detector to rest.
+     reg  [6:0] symbols;
+     reg  [5:0] hits;
+-    reg  [2:0] recent;
+     reg  [1:0] run;
+-    reg  [2:0] moves;
+-    reg  [4:0] windows;
++    reg  [1:0] moves;
++    reg  [3:0] windows;
+ 
+     wire [5:0] hits_next = (hits == 6'd63) ? hits : hits + {5'd0, hit};
+-    wire       last_quarter = (symbols[6:5] == 2'b11);
+-    wire [2:0] recent_next = (recent == 3'd6) ? recent : recent + {2'd0, hit};
+     wire       window_end = (symbols == 7'd127);
+     wire       high = (hits_next >= 6'd36);
+-    wire       keep = (hits_next >= 6'd24);
+-    wire [1:0] run_next = high ? ((run == 2'd3) ? run : run + 2'd1) : (keep ? run : 2'd0);
+-    wire       slow = freq[15] | (freq < 16'd80);
+-    wire       move = (run_next == 2'd3) & (recent_next == 3'd6) & slow;
+-    wire [2:0] moves_next = moves + {2'd0, move};
+-    wire [4:0] windows_next = windows + 5'd1;
++    wire [1:0] run_next = high ? run + 2'd1 : 2'd0;
++    wire       move = (run_next == 2'd3);
++    wire [1:0] moves_next = moves + {1'b0, move};
++    wire [3:0] windows_next = windows + 4'd1;
+ 
+     always @(posedge clk or negedge rst_n) begin
+         if (!rst_n) begin
+             symbols <= 7'd0;
+             hits <= 6'd0;
+-            recent <= 3'd0;
+             run <= 2'd0;
+-            moves <= 3'd0;
+-            windows <= 5'd0;
++            moves <= 2'd0;
++            windows <= 4'd0;
+             rest <= 1'b0;
+             jump <= 1'b0;
+         end else if (!tr_en) begin
+             symbols <= 7'd0;
+             hits <= 6'd0;
+-            recent <= 3'd0;
+             run <= 2'd0;
+-            moves <= 3'd0;
+-            windows <= 5'd0;
++            moves <= 2'd0;
++            windows <= 4'd0;
+             rest <= 1'b0;
+             jump <= 1'b0;
+         end else begin
+@@ -105,16 +95,13 @@
+                 symbols <= symbols + 7'd1;
+                 if (window_end) begin
+                     hits <= 6'd0;
+-                    recent <= 3'd0;
+                     run <= move ? 2'd0 : run_next;
+                     moves <= moves_next;
+                     windows <= windows_next;
+                     jump <= move;
+-                    rest <= (hits_next[5:4] == 2'b00) | (moves_next == 3'd6) | (windows_next == 5'd18);
++                    rest <= (hits_next[5:4] == 2'b00) | (moves_next == 2'd3) | (windows_next == 4'd12);
+                 end else begin
+                     hits <= hits_next;
+-                    if (last_quarter)
+-                        recent <= recent_next;
+                 end
+             end
+         end
--- a/tests/cases/rev4_bad/merge_rule.patch
+++ b/tests/cases/rev4_bad/merge_rule.patch
@@ -0,0 +1,125 @@
+--- a/rtl/rdc_merge.v
++++ b/rtl/rdc_merge.v
+@@ -7,7 +7,6 @@
+     input  wire [3:0]  queue_present,
+     input  wire [59:0] queue_position,
+     input  wire [3:0]  queue_overrun,
+-    input  wire [3:0]  queue_crossed,   // lanes of the second entry at the overflow limit for its mark
+     input  wire        queue_dropped,
+     output wire        queue_pop,
+     input  wire [59:0] count,           // detected bits of each lane, 15 bits a lane
+@@ -188,8 +187,7 @@
+     // of the read position, which the 15-bit distance does not show.
+     // The overflow rule fires three bits before the overwrite, because a request issued in the three
+     // cycles before the count shows it reads the buffer after the lane has written the new word.
+-    // A lane with no word left to request in this sector is held to its queued sector's mark instead, that of the
+-    // second entry if the first does not hold the lane. The second entry's limit is the queue's own overrun match.
++    // A lane with no word left to request in this sector is held to its queued sector's mark instead.
+     genvar g;
+     generate
+         for (g = 0; g < 4; g = g + 1) begin : g_rule
+@@ -202,8 +200,8 @@
+             assign checked = open_lanes[g] | (queue_valid & queue_present[g]);
+             assign unread_word = open_lanes[g] ? read_position[g*15 + 5 +: 10] : queue_position[g*15 + 5 +: 10];
+             assign word_distance = count[g*15 + 5 +: 10] - unread_word;
+-            assign overflow_next[g] = (checked & bit_valid[g] & (count[g*15 +: 5] == OVERFLOW_BIT)
+-                                       & (word_distance == OVERFLOW_WORDS)) | (~checked & queue_crossed[g]);
++            assign overflow_next[g] = checked & bit_valid[g] & (count[g*15 +: 5] == OVERFLOW_BIT)
++                                      & (word_distance == OVERFLOW_WORDS);
+ 
+             always @(posedge clk or negedge rst_n) begin
+                 if (!rst_n) begin
+@@ -222,31 +220,29 @@
+     // still is, or if that cycle issued its last word (dsk_req). An event just after a load was tested against
+     // the queued sector, which the load made current and opened. An event in the cycle after the queue dropped
+     // its older entry was tested against the dropped sector, so the queued flag clears one cycle after the drop.
+-    // The queued flag of a lane belongs to the first entry that holds the lane. A load or a drop keeps it for a lane
+-    // that the old first entry did not hold, because that lane's flag was taken against the entry that moves up.
+     // The counted event is a register of its own, formed a cycle early from the next state of every register it
+     // reads, so that the counter's adder starts from a flop; its value in each cycle is that of the rule above.
+     reg  [3:0]  counted_current;
+     reg  [3:0]  counted_queued;
+     reg  [3:0]  counted_current_next;
+     reg  [3:0]  counted_queued_next;
+-    reg  [3:0]  previous_present;   // queue_present of the cycle before, the dropped entry's lanes after a drop
+     wire [3:0]  tested_current = open_lanes | dsk_req;
+     wire [3:0]  event_current = overflow & tested_current;
+     wire [3:0]  event_queued = overflow & ~tested_current;
+     wire [3:0]  tested_current_next = open_lanes_next | dsk_req_next;
+     wire [3:0]  event_current_next = overflow_next & tested_current_next;
+     wire [3:0]  event_queued_next = overflow_next & ~tested_current_next;
+-    wire [3:0]  kept = queue_dropped ? ~previous_present : 4'hF;
+-    wire [3:0]  carried = kept & (counted_queued | event_queued);
+ 
+     always @(*) begin
+         if (load) begin
+-            counted_current_next = carried;
+-            counted_queued_next = carried & ~queue_present;
++            counted_current_next = queue_dropped ? 4'd0 : counted_queued | event_queued;
++            counted_queued_next = 4'd0;
++        end else if (queue_dropped) begin
++            counted_current_next = counted_current | event_current;
++            counted_queued_next = 4'd0;
+         end else begin
+             counted_current_next = counted_current | event_current;
+-            counted_queued_next = carried;
++            counted_queued_next = counted_queued | event_queued;
+         end
+     end
+ 
+@@ -254,12 +250,10 @@
+         if (!rst_n) begin
+             counted_current <= 4'd0;
+             counted_queued <= 4'd0;
+-            previous_present <= 4'd0;
+             overflow_counted <= 4'd0;
+         end else begin
+             counted_current <= counted_current_next;
+             counted_queued <= counted_queued_next;
+-            previous_present <= queue_present;
+             overflow_counted <= (event_current_next & ~counted_current_next)
+                                 | (event_queued_next & ~counted_queued_next);
+         end
+--- a/rtl/rdc_skew.v
++++ b/rtl/rdc_skew.v
+@@ -12,7 +12,6 @@
+     output wire [3:0]  queue_present,
+     output wire [59:0] queue_position,
+     output wire [3:0]  queue_overrun,   // lanes of the queued sector past the overflow limit
+-    output wire [3:0]  queue_crossed,   // lanes of the second entry at the overflow limit for its mark
+     output reg         queue_dropped,   // the older entry was dropped in the cycle before
+     output reg  [3:0]  missing,
+     output reg  [55:0] skew             // 14 bits a lane
+@@ -344,6 +343,5 @@
+     assign queue_present = entry0[63:60];
+     assign queue_position = entry0[59:0];
+     assign queue_overrun = overrun0;
+-    assign queue_crossed = crossed1 & entry1[63:60] & {4{queue_count[1]}};
+ 
+ endmodule
+--- a/rtl/rdc_top.v
++++ b/rtl/rdc_top.v
+@@ -55,7 +55,6 @@
+     wire [3:0]   queue_present;
+     wire [59:0]  queue_position;
+     wire [3:0]   queue_overrun;
+-    wire [3:0]   queue_crossed;
+     wire         queue_dropped;
+     wire         queue_pop;
+     wire [3:0]   missing;
+@@ -389,7 +388,6 @@
+         .queue_present  (queue_present),
+         .queue_position (queue_position),
+         .queue_overrun  (queue_overrun),
+-        .queue_crossed  (queue_crossed),
+         .queue_dropped  (queue_dropped),
+         .missing        (missing),
+         .skew           (skew)
+@@ -403,7 +401,6 @@
+         .queue_present  (queue_present),
+         .queue_position (queue_position),
+         .queue_overrun  (queue_overrun),
+-        .queue_crossed  (queue_crossed),
+         .queue_dropped  (queue_dropped),
+         .queue_pop      (queue_pop),
+         .count          (count),
--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -30,7 +30,10 @@
   "+test=edge_rate_mixed"
   "+test=lost_lead_mark"
   "+test=stall_long"
+  "+test=stall_queued"
   "+test=lock_clean"
+  "+test=lock_hover"
+  "+test=lock_corner"
   "+test=level_write"
 )
 
--- a/tests/unit/lane/run.py
+++ b/tests/unit/lane/run.py
@@ -726,20 +726,38 @@
 PHASE_LATENCY = 2                # access cycle to the status it reads
 DETECT_SHIFTS = 400              # bit shifts tried between the detected bits and the track
 
+# Lanes whose error windows hover around the move threshold, or which leave the false lock point and meet it
+# again, each with the AFE errors and data that show it.
+HOVER_TRACKS = {
+    "lane_hover_518": dict(period=1.0, phase=0.518, gain=1.001, dc=-0.99, seed=865),
+    "lane_hover_470": dict(period=1.0, phase=0.470, gain=1.006, dc=-0.25, seed=538),
+    "lane_hover_531": dict(period=1.0, phase=0.531, gain=0.991, dc=-1.04, seed=1055),
+    "lane_hover_still": dict(period=1.0, phase=0.470, gain=1.006, dc=-0.25, seed=1145),
+}
+
+# A lane at the envelope's 0.5% with 2 LSB of noise near half a sample, whose integrator must rise from 0 to the
+# offset while the hang-up detector watches it: the detector errors of the unlocked lane push the integrator below
+# 0, where it is held, and the lane's windows of errors while it pulls in must not move it.
+CORNER_TRACKS = {
+    "lane_corner": dict(period=1.005, phase=0.4754, gain=1.0076, dc=-0.44, noise=2.0, seed=4754, floor=True,
+                        unmoved=True),
+}
 
-def hangup_stimulus():
-    rng = random.Random(HANGUP_TRACK["seed"])
+
+def hangup_stimulus(track=HANGUP_TRACK):
+    rng = random.Random(track["seed"])
     bits = [rng.randint(0, 1) for _ in range(HANGUP_SYMBOLS)]
     y = channel.pr_levels(bits)
-    cycles = int(HANGUP_SYMBOLS * HANGUP_TRACK["period"]) + channel.LEAD_SAMPLES
-    clean = channel.track_signal(y, cycles, HANGUP_TRACK["period"], HANGUP_TRACK["phase"])
-    analog = [[int(round((HANGUP_TRACK["gain"] * value + HANGUP_TRACK["dc"]) * channel.ANALOG_STEPS))
-               for value in clean]]
+    cycles = int(HANGUP_SYMBOLS * track["period"]) + channel.LEAD_SAMPLES
+    clean = channel.track_signal(y, cycles, track["period"], track["phase"])
+    noise = random.Random(track["seed"] + 1)
+    analog = [[int(round((track["gain"] * value + track["dc"] + noise.gauss(0.0, track.get("noise", 0.0)))
+                         * channel.ANALOG_STEPS)) for value in clean]]
     return bits, analog
 
 
-def test_lane_hangup(args):
-    bits, analog = hangup_stimulus()
+def test_lane_hangup(args, name="lane_hangup", track=HANGUP_TRACK):
+    bits, analog = hangup_stimulus(track)
     samples, codes, detections, phases, jumps = [], [], [], [], []
 
     def trace(cycle, lanes, outputs):
@@ -753,7 +771,11 @@
 
     lanes = run_lanes(np.array(analog), [dict(agc_en=1, ofs_en=1)], quiet=HANGUP_QUIET, trace=trace)
     cycles = len(samples)
-    if not lanes[0].jumps:
+    if track.get("floor") and not lanes[0].front.floor_holds:
+        raise CheckFailed("the model lane's integrator never met its floor, so the run does not test it")
+    if track.get("unmoved") and lanes[0].jumps:
+        raise CheckFailed("the model lane was moved at symbols %s while it pulled in" % lanes[0].jumps)
+    if not track.get("floor") and not lanes[0].jumps:
         raise CheckFailed("the model lane never moved its phase, so the run does not test the detector")
 
     # PHASE is read every 40 cycles from the end of the LANE_CTRL write on
@@ -783,7 +805,7 @@
     for cycle, value in sorted(reads.items()):
         if outputs[cycle + 3]["rb_rdata"] != value:
             mismatches.append("cycle %d: PHASE %x, model %x" % (cycle + 3, outputs[cycle + 3]["rb_rdata"], value))
-    report_mismatches("lane_hangup", mismatches)
+    report_mismatches(name, mismatches)
 
     # lock, as the last burst of four errors within 64 symbols, from the RTL's detected bits
     detected = np.array([out["det_bit"] for out in outputs if out["det_valid"]], dtype=np.uint8)
@@ -799,8 +821,8 @@
     bursts = [int(end) for start, end in zip(errors, errors[3:]) if end - start < 64]
     lock = bursts[-1] + 1 if bursts else 0
     late = int(np.count_nonzero(errors >= LOCK_LIMIT))
-    print("  lane_hangup: %d cycles, phase moved at cycles %s, locked at symbol %d, %d errors in symbols %d to %d, "
-          "%d PHASE reads" % (cycles, [c for c, jump in enumerate(jumps) if jump], lock, late, LOCK_LIMIT, span,
+    print("  %s: %d cycles, phase moved at cycles %s, locked at symbol %d, %d errors in symbols %d to %d, "
+          "%d PHASE reads" % (name, cycles, [c for c, jump in enumerate(jumps) if jump], lock, late, LOCK_LIMIT, span,
                               len(reads)))
     if lock > LOCK_LIMIT or late:
         raise CheckFailed("lane locked at symbol %d with %d errors after symbol %d" % (lock, late, LOCK_LIMIT))
@@ -831,6 +853,11 @@
         "lane_regs_11": lambda arguments: test_lane_regs(arguments, 11),
         "lane": test_lane,
         "lane_hangup": test_lane_hangup,
+        "lane_hover_518": lambda arguments, name="lane_hover_518": test_lane_hangup(arguments, name, HOVER_TRACKS[name]),
+        "lane_hover_470": lambda arguments, name="lane_hover_470": test_lane_hangup(arguments, name, HOVER_TRACKS[name]),
+        "lane_hover_531": lambda arguments, name="lane_hover_531": test_lane_hangup(arguments, name, HOVER_TRACKS[name]),
+        "lane_hover_still": lambda arguments, name="lane_hover_still": test_lane_hangup(arguments, name, HOVER_TRACKS[name]),
+        "lane_corner": lambda arguments, name="lane_corner": test_lane_hangup(arguments, name, CORNER_TRACKS[name]),
         "det_count": test_det_count_saturation,
     }
     chosen = args.tests or [name for name in tests if name != "det_count" or args.long]
--- a/tests/unit/top/overflow_count.py
+++ b/tests/unit/top/overflow_count.py
@@ -51,8 +51,9 @@
     """The top's cycle model with a counting rule of its own, and the records that the case search needs.
 
     The revision 2 rule here is the flag form, two flags a lane moved at the load and cleared after the queue
-    drops a sector, which must count as the model's own rule, kept by sector number, does. The other rules are
-    the faulty ones."""
+    drops a sector, which must count as the model's own rule, kept by sector number, does. The queued flag belongs
+    to the first queue entry that holds the lane, so a load or a drop keeps it for a lane that the old first entry
+    did not hold. The other rules are the faulty ones."""
 
     def __init__(self, rule="revision 2", keep_data=False, traced=False):
         super().__init__(keep_data=keep_data)
@@ -63,6 +64,8 @@
             self.registers = unit.EventTrace()
         self.flag_current = 0
         self.flag_queued = 0
+        self.head_present = 0        # lanes of the queue's first entry at the start of this cycle
+        self.previous_present = 0    # and of the cycle before, the dropped entry's lanes after a drop
         self.load_cycles = []
         self.last_word_events = []   # (cycle, lane) of events tested in the cycle that issued the lane's last word
         self.sector_events = {}      # (lane, sector) to the cycles of its events
@@ -70,6 +73,8 @@
 
     def step(self, bits, ready):
         loads = self.loads
+        self.previous_present = self.head_present
+        self.head_present = self.queue[0][0] if self.queue else 0
         transfer = super().step(bits, ready)
         cycle = self.cycle - 1
         if self.loads != loads:
@@ -112,15 +117,14 @@
     def flag_rule(self, events, load, current, with_load_event):
         queued = events & ~current
         counted = (current & ~self.flag_current) | (queued & ~self.flag_queued)
+        kept = ~self.previous_present & 0xF if self.dropped else 0xF
+        carried = kept & (self.flag_queued | queued)
         if load:
-            self.flag_current = 0 if self.dropped else self.flag_queued | (queued if with_load_event else 0)
-            self.flag_queued = 0
-        elif self.dropped:
-            self.flag_current |= current
-            self.flag_queued = 0
+            self.flag_current = carried if with_load_event else kept & self.flag_queued
+            self.flag_queued = carried & ~self.head_present
         else:
             self.flag_current |= current
-            self.flag_queued |= queued
+            self.flag_queued = carried
         return counted & 0xF
 
 
--- a/tests/unit/top/run.py
+++ b/tests/unit/top/run.py
@@ -911,32 +911,39 @@
         return list(executor.map(lambda case: long_stall_case(binary, *case), cases))
 
 
-def scenario_stall_drop(binary):
-    """A stall from the first sector's last round, after lane 0 has issued its last word, so that lane 0's rule
-    tests the queued sector while the queue drops one entry after another. Lane 0's marks come 473 bits before
-    lane 3's, so each new head of the queue crosses the limit after it has taken the place of a dropped one, and
-    every such event is counted for its own sector."""
-    offsets = (3300, 1300, 0, 3773)
-    streams, words, opens = track_streams(50, 481, offsets, 12)
+DROP_OFFSETS = (3300, 1300, 0, 3773)
+
+
+def drop_stall_start():
+    """The first stall start in the first sector's last round that leaves lane 0 done with the sector and the other
+    lanes open."""
+    streams, _, opens = track_streams(50, 481, DROP_OFFSETS, 12)
     probe = model.Top(481, keep_data=False)
-    start = None
-    last_round = opens[1] + max(offsets)
+    last_round = opens[1] + max(DROP_OFFSETS)
     for cycle in range(last_round + 200):
         if cycle >= last_round - 600:
             trial = copy.deepcopy(probe)
             for later in range(cycle, cycle + 300):
                 trial.step([stream[later] for stream in streams], False)
             if (trial.open_lanes & 1) == 0 and trial.open_lanes:
-                start = cycle
-                break
+                return cycle
         probe.step([stream[cycle] for stream in streams], True)
+    return None
+
+
+def scenario_stall_drop(binary):
+    """A stall from the first sector's last round, after lane 0 has issued its last word, so that lane 0's rule
+    tests the queued sector while the queue drops one entry after another. Lane 0's marks come 473 bits before
+    lane 3's, so each new head of the queue crosses the limit after it has taken the place of a dropped one, and
+    every such event is counted for its own sector."""
+    start = drop_stall_start()
     checker = Checker("stall_drop")
     if start is None:
         checker.failures.append("no stall start leaves lane 0 done with the first sector and the others open")
         return checker
     stall = 120000
     sectors = (start + stall) // (32 * 482) + 5
-    streams, words, opens = track_streams(50, 481, offsets, sectors)
+    streams, words, opens = track_streams(50, 481, DROP_OFFSETS, sectors)
     ready = [0 if start <= cycle < start + stall else 1 for cycle in range(start + stall + 10)]
     checker, top = data_scenario("stall_drop", binary, streams, sector_words=481, ready=ready)
     log = open(os.path.join(BUILD, "stall_drop", "sim.log")).read()
@@ -958,6 +965,370 @@
     return checker
 
 
+# STALL OVER A QUEUED SECTOR
+# Lane 2 marks last and loses its marks in the second and third sectors, so while the merge is held on the second
+# sector, lane 2's next queued sector is the queue's second entry. Its rule must fire against that entry's mark,
+# and the event must stay counted while the sector moves up through the queue by a load or a drop.
+QUEUED_LEADS = (408, 635, 817, 453)
+QUEUED_WORDS = 567
+QUEUED_STALL = 28047            # the stall's first cycle
+# Each named stall end with what its run must show: whether the queue drops the sector in front of lane 2's, and
+# whether lane 2's rule fires again in its sector after that sector became current.
+QUEUED_ENDS = {"stall_queued": (77255, True, False), "stall_queued_load": (71500, False, True),
+               "stall_queued_drop": (73986, True, True)}
+QUEUED_RANDOM = 4
+
+
+class QueueTrace(model.Top):
+    """The top's model that keeps, for each overflow event, the place in the queue of the sector its rule tested:
+    None for the current sector, else the entry's index."""
+
+    def __init__(self, *args, **kwargs):
+        super().__init__(*args, **kwargs)
+        self.event_entries = []
+
+    def step(self, bits, ready):
+        queued = [entry[3] for entry in self.queue]
+        transfer = super().step(bits, ready)
+        for lane in range(4):
+            if self.overflow_event >> lane & 1:
+                sector = self.overflow_sector[lane]
+                place = queued.index(sector) if sector in queued else None
+                self.event_entries.append((self.cycle, lane, sector, place))
+        return transfer
+
+
+def queued_run(streams, sector_words, ready):
+    top = QueueTrace(sector_words)
+    length = max(max(len(stream) for stream in streams), len(ready))
+    while True:
+        cycle = top.cycle
+        top.step([stream[cycle] if cycle < len(stream) else None for stream in streams], model.ready_at(ready, cycle))
+        if top.cycle >= length and (top.idle() or top.cycle - top.progress > 256):
+            return top
+
+
+def queued_streams(seed, leads, sector_words, sectors, lane, lost):
+    rng = random.Random(seed)
+    streams, words = [], []
+    for number in range(4):
+        bits, sector = lane_bits(rng, leads[number], sectors, sector_words, hidden=lost if number == lane else ())
+        streams.append(per_cycle(rng, bits))
+        words.append(sector)
+    return streams, words
+
+
+def load_cycle_ends(streams):
+    """Stall ends after which the merge loads the third sector while lane 2's rule crosses the limit of the fourth,
+    the queue's second entry, which the load moves to the first: one whose rule tests in the load cycle, and one
+    whose event shows in it. Each is keyed by the cycles from the load to the event."""
+    def trial(end):
+        top = queued_run(streams, QUEUED_WORDS, stall_ready(QUEUED_STALL, end - QUEUED_STALL))
+        events = [cycle for cycle, lane, _, _ in top.event_entries if lane == 2]
+        loads = [record["loaded"] for record in top.loaded]
+        return events[0] - loads[2] if events and len(loads) > 2 else None
+
+    low, high = QUEUED_STALL + 40000, QUEUED_ENDS["stall_queued_load"][0]
+    while high - low > 1:
+        middle = (low + high) // 2
+        offset = trial(middle)
+        if offset is not None and offset > 0:
+            low = middle
+        else:
+            high = middle
+    found = {}
+    for end in range(low - 4, high + 4):
+        offset = trial(end)
+        if offset in (0, 1) and offset not in found:
+            found[offset] = end
+    return found
+
+
+def random_queued(index):
+    """Leads, sector size, the lane that loses two marks and a stall that give that lane an event against the
+    queue's second entry."""
+    rng = random.Random(70 + index)
+    while True:
+        sector_words = rng.randint(481, 700)
+        lane = rng.randrange(4)
+        leads = [64 + rng.randint(0, 600) for _ in range(4)]
+        leads[lane] = max(leads) + rng.randint(1, 400)
+        streams, words = queued_streams(80 + index, leads, sector_words, 6, lane, (1, 2))
+        size = 32 * (sector_words + 1)
+        start = IDLE_CYCLES + rng.randint(size, 2 * size)
+        end = rng.randint(IDLE_CYCLES + 4 * size - 3000, IDLE_CYCLES + 5 * size)
+        ready = stall_ready(start, end - start)
+        top = queued_run(streams, sector_words, ready)
+        if any(event_lane == lane and place == 1 for _, event_lane, _, place in top.event_entries):
+            return streams, words, sector_words, lane, leads, ready, (start, end)
+
+
+def queued_case(binary, name, streams, words, sector_words, lane, ready, stall, leads, wanted=None):
+    checker, top = data_scenario(name, binary, streams, sector_words=sector_words, ready=ready)
+    traced = queued_run(streams, sector_words, ready)
+    log = open(os.path.join(BUILD, name, "sim.log")).read()
+    events = [(int(fields[1]), int(fields[2], 16)) for fields in map(str.split, log.splitlines())
+              if fields[:1] == ["OVERFLOW"]]
+    counted = [(int(fields[1]), int(fields[2], 16)) for fields in map(str.split, log.splitlines())
+               if fields[:1] == ["COUNTED"]]
+    checker.expect(events == top.overflows, f"overflow events (cycle, mask): RTL {events}, model {top.overflows}")
+    checker.expect(counted == top.counted, f"counted overflow events (cycle, mask): RTL {counted}, model {top.counted}")
+
+    # the lane's events by sector, and the place of each sector in the queue when its rule tested it
+    own = [(cycle, sector, place) for cycle, event_lane, sector, place in traced.event_entries if event_lane == lane]
+    second = [(cycle, sector) for cycle, sector, place in own if place == 1]
+    checker.expect(bool(second), f"lane {lane} has no event against the queue's second entry: {own}")
+    sectors = {sector for _, sector, _ in own}
+    counted_cycles = [cycle for cycle, mask in top.counted if mask >> lane & 1]
+    checker.expect(len(counted_cycles) == len(sectors),
+                   f"lane {lane} counted in cycles {counted_cycles} for its events {own}, once a sector expected")
+    if second:
+        first_cycle, sector = second[0]
+        checker.expect(first_cycle in counted_cycles,
+                       f"lane {lane}'s event in cycle {first_cycle} against the second entry is not counted")
+        later = [cycle for cycle, event_sector, place in own if event_sector == sector and cycle > first_cycle
+                 and place is None]
+        checker.expect(not set(later) & set(counted_cycles),
+                       f"lane {lane}'s later events {later} in sector {sector} counted again")
+        if wanted is not None:
+            checker.expect(bool(later) == wanted[1], f"lane {lane}'s events {own}: a later event in sector {sector} "
+                                                     f"after it became current {'wanted' if wanted[1] else 'unwanted'}")
+    checker.expect(top.registers.err >> lane & 1, f"ERR {top.registers.err:02x} lacks OVERFLOW of lane {lane}")
+    checker.expect(top.registers.err >> 4 & 0xF == 1 << lane,
+                   f"ERR {top.registers.err:02x}, expected OFFSET of lane {lane} alone")
+    transfers = parse(log)[0]
+    closes = [record["cycle"] for record in top.sectors]
+    outcome = stall_outcome(top, words, sector_words, closes, stall[1], transfers)
+    checker.expect(not outcome["unflagged"], f"lanes {outcome['unflagged']:x} lost words without an overflow flag")
+    if wanted is not None:
+        checker.expect(bool(outcome["dropped"]) == wanted[0],
+                       f"dropped sectors {outcome['dropped']}, {'a drop' if wanted[0] else 'none'} wanted")
+    loads = [record["loaded"] for record in top.loaded]
+    print(f"  {name}: leads {list(leads)}, {sector_words} words, lane {lane} without marks 2 and 3, stall from "
+          f"{stall[0]} to {stall[1]}; lane {lane} events (cycle, sector, queue place) {own}, counted "
+          f"{counted_cycles}; loads {loads}, dropped {outcome['dropped']}; ERR {top.registers.err:02x}, "
+          f"OVERFLOW_COUNT {top.registers.overflow_count}")
+    return checker
+
+
+def scenario_stall_queued(binary):
+    """The stall that holds the merge on the second sector while lane 2's next queued sector is the queue's second
+    entry: followed by a drop, by a load, by a load in the cycle of the event, and random ones."""
+    streams, words = queued_streams(60, QUEUED_LEADS, QUEUED_WORDS, 6, 2, (1, 2))
+    ends = dict(QUEUED_ENDS)
+    cases = []
+    found = load_cycle_ends(streams)
+    for offset, name in ((1, "stall_queued_load_cycle"), (0, "stall_queued_load_event")):
+        if offset in found:
+            ends[name] = (found[offset], False, offset == 0)
+        else:
+            checker = Checker(name)
+            checker.failures.append(f"no stall end puts the load {offset} cycles before lane 2's event")
+            cases.append(checker)
+    runs = [(name, streams, words, QUEUED_WORDS, 2, stall_ready(QUEUED_STALL, end - QUEUED_STALL),
+             (QUEUED_STALL, end), QUEUED_LEADS, (drop, later)) for name, (end, drop, later) in ends.items()]
+    with multiprocessing.Pool(JOBS) as pool:
+        drawn = pool.map(random_queued, range(QUEUED_RANDOM))
+    for index, (random_streams, random_words, sector_words, lane, leads, ready, stall) in enumerate(drawn):
+        runs.append((f"stall_queued_random_{index}", random_streams, random_words, sector_words, lane, ready, stall,
+                     leads))
+    with ThreadPoolExecutor(JOBS) as executor:
+        cases += list(executor.map(lambda run: queued_case(binary, *run), runs))
+    return cases
+
+
+def scenario_stall_queued_absent(binary):
+    """Lane 2 loses its marks in the second to fifth sectors, and the stall holds the merge on the second sector until
+    after the queue holds the fourth and fifth. Lane 2 is then in no sector that the merge holds, and its count meets
+    the limit of its last mark, of the first sector, while the queue is full. That mark belongs to no queued sector,
+    so lane 2 must give no event and lose no word."""
+    streams, words = queued_streams(61, QUEUED_LEADS, QUEUED_WORDS, 7, 2, (1, 2, 3, 4))
+    size = 32 * (QUEUED_WORDS + 1)
+    end = QUEUED_STALL + 4 * size
+    ready = stall_ready(QUEUED_STALL, end - QUEUED_STALL)
+    checker, top = data_scenario("stall_queued_absent", binary, streams, sector_words=QUEUED_WORDS, ready=ready)
+    log = open(os.path.join(BUILD, "stall_queued_absent", "sim.log")).read()
+    events = [(int(fields[1]), int(fields[2], 16)) for fields in map(str.split, log.splitlines())
+              if fields[:1] == ["OVERFLOW"]]
+    checker.expect(events == top.overflows, f"overflow events (cycle, mask): RTL {events}, model {top.overflows}")
+
+    # lane 2's count at the limit of its first mark, one and two laps of the 15-bit count later
+    mark = top.sectors[0]["wide_positions"][2]
+    limit = (mark & ~31) + model.OVERFLOW_BITS
+    bits = bit_cycles(streams[2])
+    crossings = [bits[limit + lap * (model.COUNT_MASK + 1) - 1] for lap in (1, 2)]
+    full = [record["cycle"] for record in top.sectors if record["present"] >> 2 & 1 == 0]
+    checker.expect(any(QUEUED_STALL < cycle < end for cycle in crossings) and len(full) == 4,
+                   f"lane 2 meets its first mark's limit in cycles {crossings}, not inside the stall from "
+                   f"{QUEUED_STALL} to {end}, or its marks are lost in sectors closing at {full}")
+    checker.expect(not top.registers.err & 0x4, f"ERR {top.registers.err:02x} with OVERFLOW of lane 2")
+    closes = [record["cycle"] for record in top.sectors]
+    outcome = stall_outcome(top, words, QUEUED_WORDS, closes, end, parse(log)[0])
+    checker.expect(not outcome["unflagged"], f"lanes {outcome['unflagged']:x} lost words without an overflow flag")
+    print(f"  stall_queued_absent: stall from {QUEUED_STALL} to {end}, lane 2's count at its first mark's limit in "
+          f"cycles {crossings}; sectors without lane 2 closing at {full}; events {top.overflows}; ERR "
+          f"{top.registers.err:02x}")
+    return checker
+
+
+# QUEUED EVENTS ON EACH SIDE OF A LOAD
+# The stall_drop stimulus with two stalls. The first holds the merge on the first sector until lane 0's rule has fired
+# against the queued second sector, whose load then makes it current. The second starts in the second sector's last
+# round, after lane 0's last word, and lasts until lane 0's rule fires against the queued third sector. That event
+# is of another sector than the counted one before the load, so it must be counted.
+RELOAD_MARGIN = 100
+
+
+def reload_stalls():
+    streams, _, _ = track_streams(50, 481, DROP_OFFSETS, 8)
+    start = drop_stall_start()
+    if start is None:
+        return streams, None
+
+    def run_with(stalls):
+        top = QueueTrace(481, keep_data=False)
+        ready = stalls_ready(stalls)
+        length = max(max(len(stream) for stream in streams), len(ready))
+        while top.cycle < length or not (top.idle() or top.cycle - top.progress > 256):
+            cycle = top.cycle
+            top.step([stream[cycle] if cycle < len(stream) else None for stream in streams],
+                     model.ready_at(ready, cycle))
+        return top
+
+    def queued_event(top, after):
+        events = [(cycle, sector) for cycle, lane, sector, place in top.event_entries
+                  if lane == 0 and place == 0 and cycle > after]
+        return events[0] if events else None
+
+    first_event = queued_event(run_with([(start, 30000)]), start)
+    if first_event is None:
+        return streams, None
+    first = (start, first_event[0] + RELOAD_MARGIN - start)
+
+    # a stall in the second sector's last rounds that lets lane 0's last word through and holds the others'
+    probe = QueueTrace(481, keep_data=False)
+    ready = stalls_ready([first])
+    second_start = None
+    while probe.cycle < first[0] + first[1] + 20000:
+        cycle = probe.cycle
+        if cycle > first[0] + first[1] and probe.sector == first_event[1] and probe.word + 8 >= probe.last_word:
+            trial = copy.deepcopy(probe)
+            for later in range(cycle, cycle + 300):
+                trial.step([stream[later] for stream in streams], False)
+            if (trial.open_lanes & 1) == 0 and trial.open_lanes:
+                second_start = cycle
+                break
+        probe.step([stream[cycle] for stream in streams], model.ready_at(ready, cycle))
+    if second_start is None:
+        return streams, None
+    second_event = queued_event(run_with([first, (second_start, 30000)]), second_start)
+    if second_event is None:
+        return streams, None
+    return streams, [first, (second_start, second_event[0] + RELOAD_MARGIN - second_start)]
+
+
+def scenario_stall_queued_reload(binary):
+    streams, stalls = reload_stalls()
+    checker = Checker("stall_queued_reload")
+    if stalls is None:
+        checker.failures.append("no pair of stalls gives lane 0 queued events on each side of a load")
+        return checker
+    ready = stalls_ready(stalls)
+    checker, top = data_scenario("stall_queued_reload", binary, streams, sector_words=481, ready=ready)
+    log = open(os.path.join(BUILD, "stall_queued_reload", "sim.log")).read()
+    events = [(int(fields[1]), int(fields[2], 16)) for fields in map(str.split, log.splitlines())
+              if fields[:1] == ["OVERFLOW"]]
+    counted = [(int(fields[1]), int(fields[2], 16)) for fields in map(str.split, log.splitlines())
+               if fields[:1] == ["COUNTED"]]
+    checker.expect(events == top.overflows, f"overflow events (cycle, mask): RTL {events}, model {top.overflows}")
+    checker.expect(counted == top.counted, f"counted overflow events (cycle, mask): RTL {counted}, model {top.counted}")
+    traced = queued_run(streams, 481, ready)
+    queued = [(cycle, sector) for cycle, lane, sector, place in traced.event_entries if lane == 0 and place == 0]
+    counted_zero = {cycle for cycle, mask in top.counted if mask & 1}
+    shown = [(cycle, sector) for cycle, sector in queued if any(start <= cycle < start + length
+                                                                  for start, length in stalls)]
+    checker.expect(len({sector for _, sector in shown}) == 2 and all(cycle in counted_zero for cycle, _ in shown[:1])
+                   and any(cycle in counted_zero for cycle, sector in shown if sector != shown[0][1]),
+                   f"lane 0's queued events {queued} in the stalls, counted {sorted(counted_zero)}: one counted event "
+                   f"in each of two queued sectors wanted")
+    print(f"  stall_queued_reload: stalls {describe_stalls(stalls)}, lane 0's queued events (cycle, sector) {shown}, "
+          f"counted lane 0 events {sorted(counted_zero)}")
+    return checker
+
+
+# LOAD IN THE CYCLE AFTER A DROP
+# The stall_drop stimulus with a stall that ends so that the merge loads the new head of the queue in the cycle after
+# the queue dropped the older entry. Lane 0 was counted in the dropped sector. A second stall from the load holds the
+# new current sector until lane 0's rule fires in it, and that event must be counted all the same.
+DROP_LOAD_STALL = 108143
+DROP_LOAD_HOLD = 1500
+
+
+class DropTrace(QueueTrace):
+    """The queue trace with the cycle of every drop and the sector number of every load."""
+
+    def __init__(self, *args, **kwargs):
+        super().__init__(*args, **kwargs)
+        self.drops = []
+        self.load_sectors = []
+
+    def step(self, bits, ready):
+        loads = self.loads
+        transfer = super().step(bits, ready)
+        if self.dropped:
+            self.drops.append(self.cycle - 1)
+        if self.loads != loads:
+            self.load_sectors.append((self.cycle - 1, self.sector))
+        return transfer
+
+
+def scenario_stall_drop_load(binary):
+    start = drop_stall_start()
+    checker = Checker("stall_drop_load")
+    if start is None:
+        checker.failures.append("no stall start leaves lane 0 done with the first sector and the others open")
+        return checker
+    sectors = (start + DROP_LOAD_STALL) // (32 * 482) + 5
+    streams, words, opens = track_streams(50, 481, DROP_OFFSETS, sectors)
+
+    def traced_drops(ready):
+        traced = DropTrace(481, keep_data=False)
+        length = max(max(len(stream) for stream in streams), len(ready))
+        while traced.cycle < length or not (traced.idle() or traced.cycle - traced.progress > 256):
+            cycle = traced.cycle
+            traced.step([stream[cycle] if cycle < len(stream) else None for stream in streams],
+                        model.ready_at(ready, cycle))
+        return traced, [(cycle, sector) for cycle, sector in traced.load_sectors if cycle - 1 in traced.drops]
+
+    _, after_drop = traced_drops(stall_ready(start, DROP_LOAD_STALL))
+    if not after_drop:
+        checker.failures.append(f"no load in the cycle after a drop with a stall of {DROP_LOAD_STALL} cycles")
+        return checker
+    stalls = [(start, DROP_LOAD_STALL), (after_drop[0][0], DROP_LOAD_HOLD)]
+    ready = stalls_ready(stalls)
+    checker, top = data_scenario("stall_drop_load", binary, streams, sector_words=481, ready=ready)
+    log = open(os.path.join(BUILD, "stall_drop_load", "sim.log")).read()
+    events = [(int(fields[1]), int(fields[2], 16)) for fields in map(str.split, log.splitlines())
+              if fields[:1] == ["OVERFLOW"]]
+    counted = [(int(fields[1]), int(fields[2], 16)) for fields in map(str.split, log.splitlines())
+               if fields[:1] == ["COUNTED"]]
+    checker.expect(events == top.overflows, f"overflow events (cycle, mask): RTL {events}, model {top.overflows}")
+    checker.expect(counted == top.counted, f"counted overflow events (cycle, mask): RTL {counted}, model {top.counted}")
+
+    traced, after_drop = traced_drops(ready)
+    checker.expect(bool(after_drop), f"no load in the cycle after a drop: drops {traced.drops}, loads "
+                                     f"{traced.load_sectors}")
+    lane_zero = [(cycle, sector, place) for cycle, lane, sector, place in traced.event_entries if lane == 0]
+    counted_zero = {cycle for cycle, mask in top.counted if mask & 1}
+    shown = [(cycle, sector) for cycle, sector, place in lane_zero
+             if after_drop and sector == after_drop[0][1] and place is None and cycle > after_drop[0][0]]
+    checker.expect(bool(shown) and shown[0][0] in counted_zero,
+                   f"lane 0 has no counted event in sector {after_drop[:1]} after its load: {lane_zero}")
+    print(f"  stall_drop_load: stalls {describe_stalls(stalls)}, loads after a drop (cycle, sector) "
+          f"{after_drop}, lane 0 events in that sector {shown}, counted lane 0 events {sorted(counted_zero)[-4:]}")
+    return checker
+
+
 # ALIAS READS DURING A STALL
 # Lane 0 leads lane 3 by the full window. Four sectors keep lane 0 streaming through a stall that outlasts the
 # wrap of the 15-bit count and through the catch-up after it. The split case reaches three events of lane 0 with
@@ -1365,6 +1736,10 @@
     "stall_long": scenario_stall_long,
     "stall_longer": scenario_stall_longer,
     "stall_drop": scenario_stall_drop,
+    "stall_queued": scenario_stall_queued,
+    "stall_queued_absent": scenario_stall_queued_absent,
+    "stall_queued_reload": scenario_stall_queued_reload,
+    "stall_drop_load": scenario_stall_drop_load,
 }
 
 
