--- a/model/dsp.py
+++ b/model/dsp.py
@@ -150,6 +150,7 @@
         self.sl_valid = 0
         self.sl_m = 0
         self.sl_z = 0
+        self.sl_level = 0                # the LEVEL that sl_m was taken from
 
         # timing-error detector and loop filter
         self.ted_valid = 0
@@ -268,10 +269,11 @@
             z = sat((self.e2_low + self.e2_high + 128) >> 8, 10)
 
         # slicer
-        sl_m, sl_z = self.sl_m, self.sl_z
+        sl_m, sl_z, sl_level = self.sl_m, self.sl_z, self.sl_level
         if self.z_valid:
             sl_m = slice_level(self.z, self.level_q)
             sl_z = self.z
+            sl_level = self.level_q
 
         # timing-error detector
         ted_e, last_z, last_m = self.ted_e, self.last_z, self.last_m
@@ -291,7 +293,7 @@
         # gain and offset loops
         a1_err, a1_m = self.a1_err, self.a1_m
         if self.sl_valid:
-            a1_err = self.sl_z - self.sl_m * self.level_q
+            a1_err = self.sl_z - self.sl_m * self.sl_level
             a1_m = self.sl_m
         a2_product, a2_err = self.a2_product, self.a2_err
         if self.a1_valid:
@@ -371,7 +373,7 @@
         self.delay, self.e1_product = delay, e1_product
         self.e2_low, self.e2_high = e2_low, e2_high
         self.z = z
-        self.sl_m, self.sl_z = sl_m, sl_z
+        self.sl_m, self.sl_z, self.sl_level = sl_m, sl_z, sl_level
         self.level_q = level
         self.ted_e, self.last_z, self.last_m = ted_e, last_z, last_m
         self.integ, self.prop, self.w = integ, prop, w
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -23,6 +23,7 @@
 LANE_STRIDE = 0x100
 LANE_CTRL = 0x00
 TR_GAIN = 0x04
+LEVEL = 0x08
 LOOP_SHIFT = 0x0C
 GAIN_CODE = 0x10
 OFFSET_CODE = 0x14
@@ -155,6 +156,8 @@
     Case("sector_queue", seed=18, sectors=2, offsets=(0, 5000, 10000, 15000),
          impairments=impairments(periods=(1.005,) * 4, phases=(0.1, 0.6, 0.3, 0.9), xt=0.05, dc=DC, gain=GAIN),
          loops=True, planted=(5000, LAST_MARK)),
+    Case("lost_lead_mark", seed=19, sector_words=523, sectors=3, offsets=(8266, 0, 9000, 9040), broken={1: (1,)},
+         impairments=impairments(dc=DC, gain=GAIN, xt=0.05), loops=True),
 ]
 
 # OPERATING ENVELOPE CORNERS
@@ -251,6 +254,8 @@
                           xt_en_n=data >> 3 & 1, xt_en_s=data >> 4 & 1)
         elif offset == TR_GAIN:
             config.update(kp=data & 0xF, ki=data >> 8 & 0xF)
+        elif offset == LEVEL:
+            config["level"] = data & 0x3FF
         elif offset == LOOP_SHIFT:
             config.update(agc_shift=data & 0xF, ofs_shift=data >> 8 & 0xF)
         elif offset in (XT_COEF_N, XT_COEF_S):
@@ -445,6 +450,90 @@
     return hex_lines([info.get(field, 0) for field in INFO_FIELDS], 8)
 
 
+# LEVEL WRITE
+# One lane's LEVEL is written from 76 to 50 while random symbols flow with AGC_EN and OFS_EN set and TR_EN
+# clear. The edge at which the write lands depends on the register bus, so the lane is modelled once for
+# every landing in a window, and the testbench looks for the landing whose codes equal the lane's ports.
+# The step is large, so that most symbols are decided differently under the two levels. An error formed
+# against another LEVEL than its decision's then matches no landing. OFS_SHIFT is low, so that a change of
+# the slicer error by one LEVEL step moves the offset code.
+
+LEVEL_CASE = "level_write"
+LEVEL_SEED = 21
+LEVEL_LANE = 1
+LEVEL_BEFORE = 76
+LEVEL_AFTER = 50
+LEVEL_ISSUE = 1500               # stream index at which the testbench issues the write
+LEVEL_LANDINGS = 64              # landings modelled from the issue on
+LEVEL_CHECKED = 24               # values checked from the landing on
+LEVEL_STREAM = LEVEL_ISSUE + LEVEL_LANDINGS + LEVEL_CHECKED + 400
+LEVEL_SHIFTS = 5 | 3 << 8        # AGC_SHIFT 5, OFS_SHIFT 3
+LEVEL_INFO_FIELDS = ["cycles", "words", "lane", "issue", "landings", "checked", "level_before", "level_after"]
+
+
+def level_writes():
+    writes = []
+    for lane in range(4):
+        writes.append((lane_address(lane, LEVEL), LEVEL_BEFORE))
+        writes.append((lane_address(lane, LOOP_SHIFT), LEVEL_SHIFTS))
+        writes.append((lane_address(lane, LANE_CTRL), 0x6))
+    return writes
+
+
+def generate_level_write():
+    rng = np.random.default_rng(LEVEL_SEED)
+    tracks = []
+    for _ in range(4):
+        track = channel.Track(rng, 1, 0, LEVEL_STREAM)
+        track.bits = rng.integers(0, 2, LEVEL_STREAM, dtype=np.uint8)
+        tracks.append(track)
+    lanes = impairments(phases=(0.0,) * 4, dc=DC, gain=GAIN)
+    analog = channel.channel(tracks, lanes, LEVEL_STREAM, rng)
+    writes = level_writes()
+    configs = lane_configs(Case(LEVEL_CASE, LEVEL_SEED, impairments=lanes), writes)
+
+    # whole stream with no LEVEL write, checked up to the landing
+    port_codes = []
+    run_lanes(analog, configs, quiet=QUIET, eq_taps=EQ_TAPS, port_codes=port_codes)
+
+    # the written lane alone, once for each landing
+    # The symbol decided at the landing edge is the last one taken against the old LEVEL. Only a level other
+    # than zero makes its error depend on which LEVEL it is formed with.
+    rows = []
+    distinguishing = 0
+    for landing in range(LEVEL_ISSUE, LEVEL_ISSUE + LEVEL_LANDINGS):
+        codes = []
+        boundary = []
+
+        def trace(cycle, lanes, outputs):
+            if cycle == QUIET + landing:
+                boundary.append(outputs[0]["stb_out"] and outputs[0]["dec_out"] != 0)
+
+        single = analog[LEVEL_LANE:LEVEL_LANE + 1, :landing + LEVEL_CHECKED]
+        run_lanes(single, [configs[LEVEL_LANE]], quiet=QUIET, eq_taps=EQ_TAPS, trace=trace, port_codes=codes,
+                  writes={landing: [(0, {"level": LEVEL_AFTER})]})
+        distinguishing += boundary == [True]
+        rows.extend("%03x%03x" % (offset & 0xFFF, gain & 0xFFF)
+                    for gain, offset in (codes[index][0] for index in range(landing, landing + LEVEL_CHECKED)))
+
+    folder = os.path.join(CASES_DIR, LEVEL_CASE)
+    os.makedirs(folder, exist_ok=True)
+    packed = np.zeros(LEVEL_STREAM, dtype=np.uint64)
+    for lane in range(4):
+        packed |= (analog[lane].astype(np.int64) & 0xFFFF).astype(np.uint64) << np.uint64(16 * lane)
+    write_file(os.path.join(folder, "analog.hex"), [format(int(value), "016x") for value in packed])
+    write_file(os.path.join(folder, "setup.hex"),
+               ["%03x_%08x" % (address, data) for address, data in writes] + ["fff_00000000"])
+    write_file(os.path.join(folder, "codes.hex"), code_lines(port_codes))
+    write_file(os.path.join(folder, "level.hex"), rows)
+    info = {"cycles": LEVEL_STREAM, "words": 0, "lane": LEVEL_LANE, "issue": LEVEL_ISSUE,
+            "landings": LEVEL_LANDINGS, "checked": LEVEL_CHECKED, "level_before": LEVEL_BEFORE,
+            "level_after": LEVEL_AFTER}
+    write_file(os.path.join(folder, "info.hex"), hex_lines([info[field] for field in LEVEL_INFO_FIELDS], 8))
+    return "%s seed %d lane %d: %d landings from stream index %d, %d with a level other than zero at the edge" % (
+        LEVEL_CASE, LEVEL_SEED, LEVEL_LANE, LEVEL_LANDINGS, LEVEL_ISSUE, distinguishing)
+
+
 # ENVELOPE SWEEP
 # Each point runs all four lanes over a preamble of random data and SWEEP_WORDS words of random data, with
 # the canceller and the AFE loops on, and every seed is used as drawn. The detected bits are matched to the
@@ -575,10 +664,16 @@
     if arguments.sweep:
         sweep(arguments.jobs, arguments.grid, arguments.seeds, arguments.sweep)
         return
+    unknown = set(arguments.names) - {case.name for case in CASES} - {LEVEL_CASE}
+    if unknown:
+        parser.error("no case named %s" % ", ".join(sorted(unknown)))
     selected = [case for case in CASES if not arguments.names or case.name in arguments.names]
-    with Pool(min(arguments.jobs, len(selected))) as pool:
-        for report in pool.imap(generate, selected):
-            print(report, flush=True)
+    if selected:
+        with Pool(min(arguments.jobs, len(selected))) as pool:
+            for report in pool.imap(generate, selected):
+                print(report, flush=True)
+    if not arguments.names or LEVEL_CASE in arguments.names:
+        print(generate_level_write(), flush=True)
 
 
 if __name__ == "__main__":
--- a/model/lane.py
+++ b/model/lane.py
@@ -54,7 +54,7 @@
                 "bits": len(self.bits)}
 
 
-def run_lanes(analog, configs, quiet=64, eq_taps=7, trace=None, port_codes=None):
+def run_lanes(analog, configs, quiet=64, eq_taps=7, trace=None, port_codes=None, writes=None):
     """Step all lanes over the analog stream (lanes x cycles, 1/16 LSB) after a quiet start.
 
     The quiet cycles stand for the bench's idle time after reset, in which every sample is zero
@@ -62,7 +62,10 @@
     through the lane's output register, the top's launch register and the AFE, and the sample
     reaches the lane through the bench's analog register and the top's capture register.
     With port_codes given, the codes that each lane's AFE applies to analog value i are appended
-    to it as one list of (gain, offset) pairs per value.
+    to it as one list of (gain, offset) pairs per value. With writes given, the configuration changes
+    in writes[i] (a list of (lane, settings) pairs) reach the lanes at the clock edge at which the
+    analog register takes value i, so a LEVEL write whose rb_ack is high in the cycle before it is
+    in level_q from that edge on.
     """
     lanes = [Lane(eq_taps, **config) for config in configs]
     count = len(lanes)
@@ -73,6 +76,8 @@
 
     for cycle in range(quiet + total + SAMPLE_REGISTERS):
         index = cycle - quiet
+        for number, settings in (writes or {}).get(index, ()):
+            lanes[number].front.configure(**settings)
         outputs = []
         for number, lane in enumerate(lanes):
             north = link[number - 1][0] if number > 0 else (0, 0)
--- a/model/top.py
+++ b/model/top.py
@@ -3,8 +3,12 @@
 # CONSTANTS
 SYNC_PATTERN = 0x1ACFFC1D
 IDENTIFIER = 0x52444301
-REVISION = 2
-WINDOW_BITS = 15360
+REVISION = 3
+WINDOW_BITS = 15360      # each lane's own bits from the opening
+TIMER_CYCLES = 15488     # the wait ends this many cycles after the opening, for a lane that gives no bits
+LINE_BITS = 8192         # a mark within this of its lane's offset from the sector base is in line
+POSITION_MASK = 0xFFFF   # mark positions for the sector rule are 16 bits
+WAIT_MASK = 0x3FFF
 BUFFER_BITS = 16384
 FIFO_WORDS = 16
 ANSWER_LATENCY = 5       # dsk_req to dsk_valid at the lane's ports
@@ -196,6 +200,7 @@
         self.input_bit = [0] * 4
         self.shift = [0] * 4
         self.count = [0] * 4
+        self.wide_count = [0] * 4
         self.rest = [0] * 4
         self.mark = [0] * 4
         self.mark_position = [0] * 4
@@ -204,9 +209,16 @@
         # sector windows
         self.window_open = False
         self.first = 0
-        self.window_count = 0
         self.marked = 0
         self.window_position = [0] * 4
+        self.wait_count = [0] * 4
+        self.expired = 0
+        self.timer = 0
+        self.base_valid = False
+        self.base = 0
+        self.offset = [0] * 4
+        self.offset_valid = 0
+        self.in_line = 0xF
         self.queue = deque()
         self.closed_entry = None
         self.missing_event = 0
@@ -286,32 +298,41 @@
                  and not self.request >> self.current & 1)
 
         # SECTOR WINDOW
-        take = 0
+        # Every enabled mark joins the open sector or closes it and opens the next one. A mark joins when its lane
+        # is not in yet, has not passed its own wait and is in line with its offset from the sector base.
+        window_open = self.window_open
+        arriving = 0
         for lane in range(4):
-            if self.mark[lane] and lane_en >> lane & 1 and not (self.window_open and self.marked >> lane & 1):
-                take |= 1 << lane
-        opening = not self.window_open and take != 0
-        if self.window_open:
-            closing = self.valid_delayed[self.first] == 1 and self.window_count == WINDOW_BITS - 1
-            marked_next = self.marked | take
-            first_next = self.first
-        else:
-            closing = False
-            marked_next = take
-            first_next = lowest(take) if take else self.first
+            if self.mark[lane] and lane_en >> lane & 1:
+                arriving |= 1 << lane
+        # The mark check is made a cycle ahead, on the position that a mark found in this cycle would get.
+        in_line_next = 0
+        last_bit = 0
+        for lane in range(4):
+            drift = (self.wide_count[lane] + 1 - self.offset[lane] - self.base) & POSITION_MASK
+            if (not self.base_valid or not self.offset_valid >> lane & 1 or drift < LINE_BITS
+                    or drift > POSITION_MASK - LINE_BITS):
+                in_line_next |= 1 << lane
+            if self.valid_delayed[lane] and self.wait_count[lane] == WINDOW_BITS - 1:
+                last_bit |= 1 << lane
+        run_out = self.expired | last_bit | (0xF if self.timer == TIMER_CYCLES - 1 else 0)
+        joining = arriving & ~self.marked & ~self.expired & self.in_line if window_open else 0
+        start = arriving & ~joining
+        fresh = not window_open and start != 0
+        reopen = window_open and start != 0
+        take = joining if window_open else start
+        marked_next = (self.marked if window_open else 0) | take
+        settled = (marked_next | (run_out if window_open else 0) | ~lane_en) & 0xF
+        live = window_open or fresh
+        close = live and (settled == 0xF or reopen)
+        first_next = self.first if window_open else lowest(start)
         position_next = list(self.window_position)
         for lane in range(4):
             if take >> lane & 1:
                 position_next[lane] = self.mark_position[lane]
-        live = self.window_open or opening
-        all_in = (marked_next | ~lane_en) & 0xF == 0xF
-        close = live and (closing or all_in)
-        if opening:
-            window_count_next = 0
-        elif self.window_open:
-            window_count_next = self.window_count + self.valid_delayed[self.first]
-        else:
-            window_count_next = self.window_count
+        base_found = self.marked & self.offset_valid
+        base_lane = lowest(base_found)
+        base_next = (self.window_position[base_lane] - self.offset[base_lane]) & POSITION_MASK
 
         # OVERFLOW RULE AND REQUEST RULE
         # The overflow rule fires three bits before the overwrite, which covers the cycles from a request
@@ -411,13 +432,22 @@
         self.overflow_sector = sector_next
 
         # UPDATE: sector window and mark queue
-        # A sector enters the queue in the cycle after its window closes.
+        # A sector enters the queue in the cycle after its window closes, and its lanes' offsets are taken then.
         if self.closed_entry is not None:
             record = self.closed_entry
             record["queued"] = len(self.queue) < 2
             if record["queued"]:
                 self.queue.append((record["present"], record["positions"]))
+            # A sector without a base takes its first lane's, and records offsets only if no lane outside it has one.
+            wide = record["wide_positions"]
+            if record["held"] or not self.offset_valid & ~record["present"] & 0xF:
+                base = record["base"] if record["held"] else wide[record["first"]]
+                for lane in range(4):
+                    if record["present"] >> lane & 1:
+                        self.offset[lane] = (wide[lane] - base) & POSITION_MASK
+                self.offset_valid |= record["present"]
             self.closed_entry = None
+        self.offset_valid &= lane_en
         self.missing_event = 0
         if close:
             missing = lane_en & ~marked_next & 0xF
@@ -428,16 +458,40 @@
                 else:
                     registers.skew[lane] = 0
             record = {"cycle": cycle, "first": first_next, "present": marked_next,
-                      "positions": tuple(position_next), "missing": missing, "queued": False}
+                      "positions": tuple(position & COUNT_MASK for position in position_next),
+                      "wide_positions": tuple(position_next),
+                      "held": window_open and (self.base_valid or base_found != 0),
+                      "base": self.base if self.base_valid else base_next, "missing": missing, "queued": False}
             self.sectors.append(record)
             self.closed_entry = record
             if missing:
                 self.missing.append((cycle, missing))
-        self.window_open = live and not close
-        self.first = first_next
-        self.marked = marked_next if live and not close else 0
-        self.window_position = position_next
-        self.window_count = window_count_next
+        # The base is taken from window positions a cycle after the first mark of a lane with an offset.
+        if close:
+            self.base_valid = False
+        elif window_open and not self.base_valid and base_found:
+            self.base_valid = True
+            self.base = base_next
+        self.window_open = reopen if close else live
+        if start:
+            self.first = lowest(start)
+        for lane in range(4):
+            if arriving >> lane & 1:
+                self.window_position[lane] = self.mark_position[lane]
+        self.marked = (start if reopen else 0) if close else marked_next
+        self.in_line = in_line_next
+
+        # UPDATE: own waits
+        if start:
+            self.wait_count = [0] * 4
+            self.expired = 0
+            self.timer = 0
+        elif window_open:
+            self.timer = (self.timer + 1) & WAIT_MASK
+            for lane in range(4):
+                if self.valid_delayed[lane] and not self.expired >> lane & 1:
+                    self.wait_count[lane] = (self.wait_count[lane] + 1) & WAIT_MASK
+            self.expired |= last_bit
 
         # UPDATE: sync detection
         pattern = registers.sync_pattern
@@ -450,19 +504,20 @@
                 hit = self.rest[lane] == 0 and shifted == pattern
                 self.shift[lane] = shifted
             if hit:
-                self.mark_position[lane] = (self.count[lane] + 1) & COUNT_MASK
+                self.mark_position[lane] = (self.wide_count[lane] + 1) & POSITION_MASK
                 self.rest[lane] = rest_load
             elif valid and self.rest[lane]:
                 self.rest[lane] -= 1
             self.mark[lane] = 1 if hit else 0
             self.valid_delayed[lane] = valid
             if valid:
-                self.count[lane] = (self.count[lane] + 1) & COUNT_MASK
+                self.wide_count[lane] = (self.wide_count[lane] + 1) & POSITION_MASK
+                self.count[lane] = self.wide_count[lane] & COUNT_MASK
             bit = bits[lane]
             self.input_valid[lane] = 0 if bit is None else 1
             self.input_bit[lane] = 0 if bit is None else bit
 
-        if transfer or issue or pop or answers or load:
+        if transfer or issue or pop or answers or load or window_open:
             self.progress = cycle
         self.cycle += 1
         return transfer
@@ -483,7 +538,7 @@
         return (not self.active and not self.queue and self.closed_entry is None and not self.fifo
                 and not self.out_valid and not self.skid_valid and self.answer_valid == 0
                 and self.credits == FIFO_WORDS and not self.transfer_event and not self.sector_done
-                and not self.overflow_event and not self.missing_event)
+                and not self.overflow_event and not self.missing_event and not self.window_open)
 
 
 def ready_at(fmt_ready, cycle):
