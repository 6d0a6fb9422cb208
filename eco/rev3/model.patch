--- a/model/dsp.py
+++ b/model/dsp.py
@@ -7,6 +7,22 @@
 BUFFER_ENTRIES = 8
 NOMINAL_FILL = 4
 SAMPLE_DELAY = 3                 # symbols on the canceller path, after the two-cycle link delay
+HALF_SAMPLE = 1 << 15
+
+# HANG-UP DETECTOR
+# While the lane acquires, the slicer errors above 5/16 LEVEL are counted over windows of symbols. Symbols
+# at level 0 are left out, so that a silent input never completes a window. Three windows in a row with
+# many such errors move the phase by half a sample, off the timing detector's false lock point. A window
+# with few puts the detector to rest until TR_EN is cleared, and so do the third move and the end of the
+# twelfth window. The limits keep a slow loop, or a lane beyond the specified crosstalk, from being moved
+# into its periodic preamble or its data.
+HANGUP_WINDOW = 128              # symbols away from level 0
+HANGUP_LOCKED = 16               # fewer errors in a window
+HANGUP_HIGH = 36                 # at least this many
+HANGUP_RUN = 3                   # windows in a row
+HANGUP_MOVES = 3
+HANGUP_WINDOWS = 12              # windows after TR_EN is set, after which the detector rests
+HANGUP_SATURATE = 63
 
 # REGISTER DEFAULTS
 # KP = 0 is the strongest proportional path. With KI = 1 a signal of 20 LSB per level step locks at
@@ -125,6 +141,7 @@
         self.skip = 0
         self.stuff = 0
         self.clamp = 0
+        self.half_pending = 0
 
         # interpolator
         self.i1_valid = 0
@@ -150,6 +167,7 @@
         self.sl_valid = 0
         self.sl_m = 0
         self.sl_z = 0
+        self.sl_level = 0                # the LEVEL that sl_m was taken from
 
         # timing-error detector and loop filter
         self.ted_valid = 0
@@ -160,6 +178,18 @@
         self.prop = 0
         self.w = 0
 
+        # hang-up detector
+        self.hd_valid = 0
+        self.hd_hit = 0
+        self.hd_count = 0
+        self.hd_symbols = 0
+        self.hd_hits = 0
+        self.hd_high = 0
+        self.hd_moves = 0
+        self.hd_windows = 0
+        self.rest = 0
+        self.jump = 0
+
         # gain and offset loops
         self.a1_valid = 0
         self.a1_err = 0
@@ -203,6 +233,8 @@
             "phase_clamp": self.clamp,
             "skip": self.skip,
             "stuff": self.stuff,
+            "phase_jump": self.jump,
+            "hangup_rest": self.rest,
             "slip_n": self.slip["n"],
             "slip_s": self.slip["s"],
             "dec_out": self.sl_m,
@@ -224,7 +256,7 @@
         mu, b, skip_pending = self.mu, self.b, 0
         skip = stuff = clamp = 0
         if symbol:
-            total = self.mu + self.w
+            total = self.mu + self.w + (HALF_SAMPLE if self.half_pending else 0)
             mu = total & 0xFFFF
             if total < 0:
                 if self.b == 0:
@@ -240,6 +272,8 @@
                     skip_pending = 1
                     skip = 1
 
+        half_pending = int(self.jump or (self.half_pending and not symbol))
+
         # interpolator
         i1_phase, i1_x = self.i1_phase, self.i1_x
         if symbol:
@@ -268,10 +302,11 @@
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
@@ -288,10 +323,32 @@
             prop = (self.ted_e << 4) >> cfg["kp"]
         w = sat((self.integ >> 8) + (self.prop if cfg["tr_en"] else 0), 16)
 
+        # hang-up detector
+        hd_hit, hd_count = self.hd_hit, self.hd_count
+        if self.sl_valid:
+            error = self.sl_z - self.sl_m * self.sl_level
+            hd_hit = int(abs(error) > (self.sl_level >> 2) + (self.sl_level >> 4))
+            hd_count = int(self.sl_m != 0)
+        hd_symbols, hd_hits, hd_high = self.hd_symbols, self.hd_hits, self.hd_high
+        hd_windows, hd_moves, rest, jump = self.hd_windows, self.hd_moves, self.rest, 0
+        if not cfg["tr_en"]:
+            hd_symbols = hd_hits = hd_high = hd_windows = hd_moves = rest = 0
+        elif self.hd_valid and self.hd_count and not self.rest:
+            hd_symbols = (self.hd_symbols + 1) % HANGUP_WINDOW
+            hd_hits = min(self.hd_hits + self.hd_hit, HANGUP_SATURATE)
+            if hd_symbols == 0:
+                hd_high = self.hd_high + 1 if hd_hits >= HANGUP_HIGH else 0
+                jump = int(hd_high == HANGUP_RUN)
+                hd_moves = self.hd_moves + jump
+                hd_windows = self.hd_windows + 1
+                rest = int(hd_hits < HANGUP_LOCKED or hd_moves == HANGUP_MOVES or hd_windows == HANGUP_WINDOWS)
+                hd_high = 0 if jump else hd_high
+                hd_hits = 0
+
         # gain and offset loops
         a1_err, a1_m = self.a1_err, self.a1_m
         if self.sl_valid:
-            a1_err = self.sl_z - self.sl_m * self.level_q
+            a1_err = self.sl_z - self.sl_m * self.sl_level
             a1_m = self.sl_m
         a2_product, a2_err = self.a2_product, self.a2_err
         if self.a1_valid:
@@ -361,20 +418,25 @@
          self.c1_valid, self.c2_valid, self.xt_valid) = valid
         self.a1_valid = valid[7]
         self.cd1_valid = valid[7]
+        self.hd_valid = valid[7]
 
         self.x = [sample] + self.x[:-1]
         self.mu, self.b, self.skip_pending = mu, b, skip_pending
         self.skip, self.stuff, self.clamp = skip, stuff, clamp
+        self.half_pending = half_pending
         self.i1_phase, self.i1_x = i1_phase, i1_x
         self.i2_product = i2_product
         self.s = s
         self.delay, self.e1_product = delay, e1_product
         self.e2_low, self.e2_high = e2_low, e2_high
         self.z = z
-        self.sl_m, self.sl_z = sl_m, sl_z
+        self.sl_m, self.sl_z, self.sl_level = sl_m, sl_z, sl_level
         self.level_q = level
         self.ted_e, self.last_z, self.last_m = ted_e, last_z, last_m
         self.integ, self.prop, self.w = integ, prop, w
+        self.hd_hit, self.hd_count, self.hd_symbols, self.hd_hits = hd_hit, hd_count, hd_symbols, hd_hits
+        self.hd_high, self.hd_windows, self.hd_moves = hd_high, hd_windows, hd_moves
+        self.rest, self.jump = rest, jump
         self.a1_err, self.a1_m = a1_err, a1_m
         self.a2_product, self.a2_err = a2_product, a2_err
         self.gacc, self.oacc, self.gain_q, self.offset_q = gacc, oacc, gain_q, offset_q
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
@@ -77,7 +78,7 @@
                  broken=None, impairments=None, xt_enable=True, loops=False, equalizer=False,
                  exact=True, predict=False, phases=(("on", True),), acquire_random=RANDOM_PREAMBLE,
                  planted=(), tail=TAIL, tail_changes=None, wanted=None, kp=KP, ki=KI, search=True,
-                 idle=IDLE_PREAMBLE):
+                 idle=IDLE_PREAMBLE, loop_shift=AGC_SHIFT | OFS_SHIFT << 8, recentre=False):
         self.name = name
         self.seed = seed
         self.sector_words = sector_words
@@ -101,6 +102,8 @@
         self.ki = ki
         self.search = search            # try further seeds until the detection is the wanted one
         self.idle = idle                # symbols of 4T pattern after the random preamble
+        self.loop_shift = loop_shift    # None leaves TR_GAIN and LOOP_SHIFT at reset, with kp and ki at 0 and 1
+        self.recentre = recentre        # some canceller must have recentred when the counters are read
 
 
 # CASES
@@ -154,7 +157,14 @@
          wanted=transient_then_persistent),
     Case("sector_queue", seed=18, sectors=2, offsets=(0, 5000, 10000, 15000),
          impairments=impairments(periods=(1.005,) * 4, phases=(0.1, 0.6, 0.3, 0.9), xt=0.05, dc=DC, gain=GAIN),
-         loops=True, planted=(5000, LAST_MARK)),
+         loops=True, planted=(5000, LAST_MARK), recentre=True),
+    Case("lost_lead_mark", seed=19, sector_words=523, sectors=3, offsets=(8266, 0, 9000, 9040), broken={1: (1,)},
+         impairments=impairments(dc=DC, gain=GAIN, xt=0.05), loops=True),
+    # Clean samples at one bit a cycle for the long formatter stall: eleven sectors back to back, lane 2's marks
+    # first and lane 3's 3,773 bits later. Some 700,000 bits give a few detection errors even without noise, so
+    # the seed is taken as drawn and the bench judges the words against the model's detection.
+    Case("stall_long", seed=19, sector_words=499, sectors=11, offsets=(2500, 1300, 0, 3773),
+         impairments=impairments(noise=0.0), xt_enable=False, loops=True, exact=False, predict=True, search=False),
 ]
 
 # OPERATING ENVELOPE CORNERS
@@ -178,6 +188,17 @@
     edge_case("edge_rate_mixed", 913, (1.0, 1.005, 1.0, 1.005)),
 ]
 
+# CLEAN-CHANNEL LOCK
+# Without noise, crosstalk or a frequency offset, nothing moves a lane off the timing detector's false
+# lock point half a sample away. Every lane starts near it, with its own AFE errors, every lane register
+# but LANE_CTRL stays at reset, and each mark begins at the specified lock time.
+CASES += [
+    Case("lock_clean", seed=948, offsets=(0, 1, 2, 3), acquire_random=EDGE_LOCK, idle=0, kp=0, ki=1, loop_shift=None,
+         impairments=impairments(phases=(0.45, 0.468, 0.526, 0.55), noise=0.0, dc=(1.5, -0.88, -1.23, -2.0),
+                                 gain=(1.02, 0.984, 1.025, 0.97)),
+         xt_enable=False, loops=True, search=False),
+]
+
 
 # TRACKS AND SIGNAL
 
@@ -225,8 +246,9 @@
             control |= 0x6
         if cancel and case.xt_enable:
             control |= (0x8 if lane > 0 else 0) | (0x10 if lane < 3 else 0)
-        writes.append((lane_address(lane, TR_GAIN), case.kp | case.ki << 8))
-        writes.append((lane_address(lane, LOOP_SHIFT), AGC_SHIFT | OFS_SHIFT << 8))
+        if case.loop_shift is not None:
+            writes.append((lane_address(lane, TR_GAIN), case.kp | case.ki << 8))
+            writes.append((lane_address(lane, LOOP_SHIFT), case.loop_shift))
         north = [0, signed_byte(impairment.xt_north * 80), 0] if lane > 0 else [0, 0, 0]
         south = [0, signed_byte(impairment.xt_south * 80), 0] if lane < 3 else [0, 0, 0]
         writes.append((lane_address(lane, XT_COEF_N), coefficient_field(north)))
@@ -251,6 +273,8 @@
                           xt_en_n=data >> 3 & 1, xt_en_s=data >> 4 & 1)
         elif offset == TR_GAIN:
             config.update(kp=data & 0xF, ki=data >> 8 & 0xF)
+        elif offset == LEVEL:
+            config["level"] = data & 0x3FF
         elif offset == LOOP_SHIFT:
             config.update(agc_shift=data & 0xF, ofs_shift=data >> 8 & 0xF)
         elif offset in (XT_COEF_N, XT_COEF_S):
@@ -380,6 +404,11 @@
 def acceptable(case, truth, results):
     if case.wanted and not all(case.wanted(result[7]) for result in results):
         return False
+    if case.recentre:
+        for result in results:
+            window = result[4]
+            if sum(window[lane][0]["slips_north"] + window[lane][0]["slips_south"] for lane in range(4)) == 0:
+                return False
     if case.exact:
         return all(result[2] == truth for result in results)
     errors = {result[0]: result[5] for result in results}
@@ -445,6 +474,90 @@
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
+LEVEL_LANDINGS = 64              # landings modelled from the write's issue on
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
@@ -455,6 +568,9 @@
 BURST_ERRORS = 4
 BURST_SPAN = 64
 SWEEP_PREAMBLE = 4000
+RESET_SHIFTS = 0x605             # LOOP_SHIFT after reset
+CASE_SHIFTS = AGC_SHIFT | OFS_SHIFT << 8
+LOCK_PHASE_SETS = [WORST_PHASES, (0.468, 0.526, 0.48, 0.52)] + PHASE_SETS[:2]
 
 
 def lane_result(detected, truth, data_start):
@@ -482,7 +598,7 @@
 
 
 def sweep_point(point):
-    period, phases, xt, noise, seed, kp, ki, equalizer, random, idle = point
+    period, phases, xt, noise, seed, kp, ki, equalizer, random, idle, loop_shift = point
     rng = np.random.default_rng(seed)
     tracks = []
     for _ in range(4):
@@ -492,15 +608,18 @@
         tracks.append(track)
     case = Case("sweep", seed, impairments=impairments(periods=(period,) * 4, phases=phases, noise=noise, dc=DC,
                                                        gain=GAIN, xt=xt),
-                loops=True, equalizer=equalizer, kp=kp, ki=ki)
+                loops=True, equalizer=equalizer, kp=kp, ki=ki, loop_shift=loop_shift)
     cycles = int(np.ceil(len(tracks[0].bits) * period)) + channel.LEAD_SAMPLES
     analog = channel.channel(tracks, case.impairments, cycles, rng)
     configs = lane_configs(case, setup_writes(case, True))
     lanes = run_lanes(analog, configs, quiet=QUIET, eq_taps=EQ_TAPS)
     rows = []
+    data_start = random + idle + channel.MARK_BITS
     for number, (lane, track) in enumerate(zip(lanes, tracks)):
-        lock, errors, after_lock = lane_result(lane.bits, track.bits, random + idle + channel.MARK_BITS)
-        rows.append(point[:1] + (phases[number],) + point[2:] + (number, lock, errors, after_lock, lane.clamps))
+        lock, errors, after_lock = lane_result(lane.bits, track.bits, data_start)
+        late = sum(1 for bit in lane.jumps if bit >= random + idle)
+        rows.append(point[:1] + (phases[number],) + point[2:] + (number, lock, errors, after_lock, lane.clamps,
+                                                                len(lane.jumps), late))
     return rows
 
 
@@ -511,24 +630,34 @@
         for kp, ki in ((0, 1), (0, 2), (1, 2), (1, 3)):
             for period in (1.0, 1.0025, 1.005):
                 for phases in PHASE_SETS:
-                    points += [(period, phases, 0.05, 1.0, seed, kp, ki, True, RANDOM_PREAMBLE, IDLE_PREAMBLE)
-                               for seed in seeds]
+                    points += [(period, phases, 0.05, 1.0, seed, kp, ki, True, RANDOM_PREAMBLE, IDLE_PREAMBLE,
+                                CASE_SHIFTS) for seed in seeds]
     elif grid == "envelope":
         # random data throughout, reset loop gains, equalizer at its reset taps
         for period in (0.9995, 1.0, 1.001, 1.0025, 1.005, 1.006):
             for phases in PHASE_SETS:
-                points += [(period, phases, 0.05, 1.0, seed, 0, 1, False, SWEEP_PREAMBLE, 0) for seed in seeds]
+                points += [(period, phases, 0.05, 1.0, seed, 0, 1, False, SWEEP_PREAMBLE, 0, CASE_SHIFTS)
+                           for seed in seeds]
         for period in (1.0, 1.005):
             for xt in (0.04, 0.06, 0.07, 0.08, 0.10):
                 for noise in (1.0, 2.0, 3.0):
-                    points += [(period, WORST_PHASES, xt, noise, seed, 0, 1, False, SWEEP_PREAMBLE, 0)
-                               for seed in seeds]
+                    points += [(period, WORST_PHASES, xt, noise, seed, 0, 1, False, SWEEP_PREAMBLE, 0,
+                                CASE_SHIFTS) for seed in seeds]
     elif grid == "corner":
         # the envelope's own corner of crosstalk and noise, at every starting phase
         for period in (1.0, 1.0025, 1.005):
             for phases in PHASE_SETS:
-                points += [(period, phases, EDGE_XT, EDGE_NOISE, seed, 0, 1, False, SWEEP_PREAMBLE, 0)
-                           for seed in seeds]
+                points += [(period, phases, EDGE_XT, EDGE_NOISE, seed, 0, 1, False, SWEEP_PREAMBLE, 0,
+                            CASE_SHIFTS) for seed in seeds]
+    elif grid == "lock":
+        # lock from every region of starting phase, down to a clean channel, at both AFE loop settings
+        for loop_shift in (RESET_SHIFTS, CASE_SHIFTS):
+            for period in (1.0, 1.001, 1.0025, 1.005):
+                for phases in LOCK_PHASE_SETS:
+                    for xt in (0.0, EDGE_XT):
+                        for noise in (0.0, 0.5, 1.0, EDGE_NOISE):
+                            points += [(period, phases, xt, noise, seed, 0, 1, False, SWEEP_PREAMBLE, 0, loop_shift)
+                                       for seed in seeds]
     else:
         raise ValueError("no sweep grid %s" % grid)
     return points
@@ -538,30 +667,38 @@
     points = sweep_points(grid, seeds)
     groups = {}
     with Pool(jobs) as pool, open(output, "w") as handle:
-        handle.write("period,phase,xt,noise,seed,kp,ki,equalizer,random,idle,lane,lock,data_errors,errors_after_lock,"
-                     "clamps\n")
+        handle.write("period,phase,xt,noise,seed,kp,ki,equalizer,random,idle,loop_shift,lane,lock,data_errors,"
+                     "errors_after_lock,clamps,moves,late_moves\n")
         for rows in pool.imap_unordered(sweep_point, points):
             for row in rows:
                 handle.write(",".join("" if value is None else str(value) for value in row) + "\n")
-                period, _, xt, noise, _, kp, ki, _, random, idle, _, lock, _, after_lock, _ = row
-                group = groups.setdefault((kp, ki, period, xt, noise), [0, 0, 0, 0])
+                period, _, xt, noise, _, kp, ki, _, random, idle, loop_shift = row[:11]
+                lock, _, after_lock, _, moves, late = row[12:]
+                group = groups.setdefault((kp, ki, loop_shift, period, xt, noise), [0, 0, 0, 0, 0, 0])
                 group[0] += 1
                 if lock is None or lock > random + idle + channel.MARK_BITS:
                     group[1] += 1
                 else:
                     group[2] = max(group[2], lock)
                     group[3] += after_lock
+                group[4] += moves
+                group[5] += late
             handle.flush()
 
     # SUMMARY
     # A lane counts as locked when its last burst ends within the preamble. Its later errors are counted
-    # over the data.
-    print("%-4s %-4s %-8s %-6s %-6s %6s %9s %10s %13s" % ("kp", "ki", "period", "xt", "noise", "lanes", "unlocked",
-                                                          "worst lock", "errors/bits"))
+    # over the data. Half-sample moves are counted in all and within the data.
+    print("%-4s %-4s %-6s %-8s %-6s %-6s %6s %9s %10s %13s %6s %5s" % (
+        "kp", "ki", "shifts", "period", "xt", "noise", "lanes", "unlocked", "worst lock", "errors/bits", "moves",
+        "late"))
+    totals = [0, 0, 0, 0]
     for key in sorted(groups):
-        lanes, unlocked, worst, errors = groups[key]
+        lanes, unlocked, worst, errors, moves, late = groups[key]
         bits = (lanes - unlocked) * 32 * SWEEP_WORDS
-        print("%-4d %-4d %-8.4f %-6.2f %-6.1f %6d %9d %10d %6d/%-7d" % (key + (lanes, unlocked, worst, errors, bits)))
+        print("%-4d %-4d 0x%03x  %-8.4f %-6.2f %-6.1f %6d %9d %10d %6d/%-7d %6d %5d" % (
+            key + (lanes, unlocked, worst, errors, bits, moves, late)))
+        totals = [totals[0] + lanes, totals[1] + unlocked, max(totals[2], worst), totals[3] + late]
+    print("all: %d lanes, %d unlocked, slowest lock at symbol %d, %d moves within the data" % tuple(totals))
 
 
 def main():
@@ -569,16 +706,22 @@
     parser.add_argument("names", nargs="*")
     parser.add_argument("--jobs", type=int, default=4)
     parser.add_argument("--sweep", metavar="CSV", help="run the envelope sweep into CSV instead of writing cases")
-    parser.add_argument("--grid", default="envelope", help="sweep grid: gains, envelope, corner")
+    parser.add_argument("--grid", default="envelope", help="sweep grid: gains, envelope, corner, lock")
     parser.add_argument("--seeds", type=int, nargs="+", default=[801, 802, 803, 804, 805])
     arguments = parser.parse_args()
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
@@ -20,6 +20,7 @@
         self.skips = 0
         self.stuffs = 0
         self.clamps = 0
+        self.jumps = []                  # detected bits at each half-sample move
         self.slips_north = 0
         self.slips_south = 0
 
@@ -36,6 +37,8 @@
         self.skips += out["skip"]
         self.stuffs += out["stuff"]
         self.clamps += out["phase_clamp"]
+        if out["phase_jump"]:
+            self.jumps.append(len(self.bits))
         self.slips_north += out["slip_n"]
         self.slips_south += out["slip_s"]
         detected = self.viterbi.outputs()
@@ -54,7 +57,7 @@
                 "bits": len(self.bits)}
 
 
-def run_lanes(analog, configs, quiet=64, eq_taps=7, trace=None, port_codes=None):
+def run_lanes(analog, configs, quiet=64, eq_taps=7, trace=None, port_codes=None, writes=None):
     """Step all lanes over the analog stream (lanes x cycles, 1/16 LSB) after a quiet start.
 
     The quiet cycles stand for the bench's idle time after reset, in which every sample is zero
@@ -62,7 +65,10 @@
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
@@ -73,6 +79,8 @@
 
     for cycle in range(quiet + total + SAMPLE_REGISTERS):
         index = cycle - quiet
+        for number, settings in (writes or {}).get(index, ()):
+            lanes[number].front.configure(**settings)
         outputs = []
         for number, lane in enumerate(lanes):
             north = link[number - 1][0] if number > 0 else (0, 0)
--- a/model/stall_case.py
+++ b/model/stall_case.py
@@ -13,6 +13,8 @@
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 SOURCE_CASE = os.path.join(ROOT, "tests", "cases", "offset_15k")
 OUTPUT = os.path.join(ROOT, "tests", "cases", "stall_over", "expect.hex")
+LONG_CASE = os.path.join(ROOT, "tests", "cases", "stall_long")
+LONG_STALL_CYCLES = 31451
 
 # STIMULUS OF THE STALL_OVER RUN
 # The bench's analog register holds the case's first value in core cycle STREAM_START, counted as the model
@@ -46,7 +48,8 @@
             field = value >> (16 * lane) & 0xFFFF
             analog[lane][index] = field - 0x10000 if field & 0x8000 else field
     writes = []
-    for line in read_hex(os.path.join(folder, "setup.hex")):
+    setup = "setup.hex" if os.path.exists(os.path.join(folder, "setup.hex")) else "setup_on.hex"
+    for line in read_hex(os.path.join(folder, setup)):
         address, data = (int(field, 16) for field in line.split("_"))
         if address == 0xFFF:
             break
@@ -146,10 +149,81 @@
     return top, sink, streams
 
 
+# LONG STALL
+class Openings:
+    """The cycle in which each sector window opens, seen from the model's state before each step."""
+
+    def __init__(self):
+        self.cycles = []
+        self.was_open = False
+        self.closed = 0
+
+    def __call__(self, cycle, top):
+        if top.window_open and not self.was_open:
+            self.cycles.append(cycle - 1)
+        elif len(top.sectors) > self.closed and not self.was_open:
+            self.cycles.append(cycle - 1)
+        self.was_open = top.window_open
+        self.closed = len(top.sectors)
+
+
+def stall_long(folder=LONG_CASE, start=STREAM_START, margin=4000):
+    """The model's port for the stall_long run, and the index of the first word of the first sector that opens
+    after the stall's end. From there on the port must give the words that the lanes detect, which the same run
+    without the stall gives, and the case's predicted words must be those."""
+    analog, info, writes = load_case(folder)
+    cycles = start + info[0] + margin
+    streams = lane_streams(analog, writes, start, cycles)
+    sink = StallSink(LONG_STALL_CYCLES)
+    openings = Openings()
+    top = run_top(streams, writes, cycles, sink, openings)
+    clear = run_top(streams, writes, cycles, StallSink(0, at_word=1 << 30))
+    detected = [lane << 32 | data for _, lane, data in clear.transfers]
+    predicted = [int(line, 16) for line in read_hex(os.path.join(folder, "predicted_on.hex"))]
+    if detected != predicted:
+        raise SystemExit("the lanes from reset detect other words than the case's prediction")
+    if any(record.get("dropped") for record in top.sectors) or len(top.transfers) != len(detected):
+        raise SystemExit("the stalled run drops a sector, so its words no longer pair with the prediction by index")
+    sector_words = info[2]
+    number = {id(record): index for index, record in enumerate(top.sectors)}
+    whole_from = None
+    taken = 0
+    later = 0
+    for record in top.loaded:
+        if openings.cycles[number[id(record)]] >= sink.end:
+            later += 1
+            if whole_from is None:
+                whole_from = taken
+        taken += sector_words * top_model.popcount(record["present"])
+    words = [lane << 32 | data for _, lane, data in top.transfers]
+    if whole_from is None or later < 3:
+        raise SystemExit(f"{later} sectors open after the stall's end in cycle {sink.end}")
+    if words[whole_from:] != detected[whole_from:]:
+        raise SystemExit("the model's sectors after the stall differ from the detected words")
+    return top, sink, whole_from, later
+
+
+def write_long(output):
+    top, sink, whole_from, later = stall_long()
+    count = sum(top_model.popcount(mask) for _, mask in top.counted)
+    values = [STREAM_START, LONG_STALL_CYCLES, len(top.transfers), top.registers.sector_count, count,
+              top.registers.err, whole_from, later]
+    with open(output, "w") as handle:
+        handle.write("\n".join([HEADER] + [f"{value:08x}" for value in values]) + "\n")
+    print(f"stream from core cycle {STREAM_START}, stall from {sink.start} to {sink.end}, {len(top.transfers)} words "
+          f"in {top.registers.sector_count} sectors, whole from word {whole_from} ({later} sectors), overflow events "
+          f"{top.overflows}, counted {top.counted}, ERR {top.registers.err:02x}, OVERFLOW_COUNT {count}")
+
+
 def main():
     parser = argparse.ArgumentParser()
-    parser.add_argument("--output", default=OUTPUT)
+    parser.add_argument("--case", choices=("stall_over", "stall_long"), default="stall_over")
+    parser.add_argument("--output")
     options = parser.parse_args()
+    if options.case == "stall_long":
+        write_long(options.output or os.path.join(LONG_CASE, "expect.hex"))
+        return 0
+    options.output = options.output or OUTPUT
     top, sink, _ = stall_over()
     count = sum(top_model.popcount(mask) for _, mask in top.counted)
     lines = [HEADER, f"{STREAM_START:08x}", f"{count:08x}", f"{top.registers.err:08x}"]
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
@@ -28,6 +32,11 @@
 )
 
 
+def crossing(count, position):
+    """The overflow rule's limit for the word that holds position, met exactly."""
+    return (count - (position & ~31)) & COUNT_MASK == OVERFLOW_BITS
+
+
 def lowest(mask):
     for lane in range(4):
         if mask >> lane & 1:
@@ -196,6 +205,7 @@
         self.input_bit = [0] * 4
         self.shift = [0] * 4
         self.count = [0] * 4
+        self.wide_count = [0] * 4
         self.rest = [0] * 4
         self.mark = [0] * 4
         self.mark_position = [0] * 4
@@ -204,10 +214,19 @@
         # sector windows
         self.window_open = False
         self.first = 0
-        self.window_count = 0
         self.marked = 0
         self.window_position = [0] * 4
-        self.queue = deque()
+        self.wait_count = [0] * 4
+        self.expired = 0
+        self.timer = 0
+        self.base_valid = False
+        self.base = 0
+        self.offset = [0] * 4
+        self.offset_valid = 0
+        self.in_line = 0xF
+        self.queue = deque()        # entries [present, positions, overrun lanes, sector number, record]
+        self.pushes = 0
+        self.dropped = 0
         self.closed_entry = None
         self.missing_event = 0
 
@@ -220,6 +239,7 @@
         self.last_word = 0
         self.read_position = [0] * 4
         self.open_lanes = 0
+        self.overrun = 0
         self.eligible = [False] * 4
         self.credits = FIFO_WORDS
         self.request = 0
@@ -229,9 +249,11 @@
         self.overflow_event = 0
         self.sector_done = 0
 
-        # overflow count rule: sectors are numbered by their load, so the current one is loads and the
-        # queued one loads + 1
+        # overflow count rule: sectors are numbered as they enter the queue, which gives the current one the
+        # number of its load unless a queued sector was dropped
         self.loads = 0
+        self.sector = 0
+        self.loaded = []
         self.overflow_sector = [None] * 4
         self.counted_sectors = set()
         self.counted_event = 0
@@ -286,54 +308,74 @@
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
         # to the lane's buffer read. A lane with no word left to request in the current sector is held to
-        # its queued sector's mark.
+        # its queued sector's mark. An overrun lane is requested without waiting, because its count can lie
+        # any number of laps ahead of its read position.
         overflow_next = 0
         sector_next = [None] * 4
         eligible_next = [False] * 4
         for lane in range(4):
             count = self.count[lane]
             position = self.read_position[lane]
-            eligible_next[lane] = (count - position) & COUNT_MASK >= 64
+            eligible_next[lane] = bool(self.overrun >> lane & 1) or (count - position) & COUNT_MASK >= 64
             checked = self.open_lanes >> lane & 1
-            sector = self.loads
+            sector = self.sector
             if not checked and self.queue and self.queue[0][0] >> lane & 1:
                 position = self.queue[0][1][lane]
                 checked = 1
-                sector = self.loads + 1
-            if checked and self.valid_delayed[lane] and (count - (position & ~31)) & COUNT_MASK == OVERFLOW_BITS:
+                sector = self.queue[0][3]
+            if checked and self.valid_delayed[lane] and crossing(count, position):
                 overflow_next |= 1 << lane
                 sector_next[lane] = sector
 
+        # QUEUE OVERRUN
+        # Each queued sector marks the lanes whose count has passed the overflow rule's limit for its mark.
+        entry_hits = []
+        for entry in self.queue:
+            hits = 0
+            for lane in range(4):
+                if self.valid_delayed[lane] and crossing(self.count[lane], entry[1][lane]):
+                    hits |= 1 << lane
+            entry_hits.append(hits)
+
         # REGISTER EVENTS
         counted = self.count_overflow(cycle, load)
         registers.events(self.overflow_event, self.missing_event, self.sector_done, self.transfer_event, counted)
@@ -370,8 +412,14 @@
 
         # UPDATE: merge
         self.sector_done = 0
+        tested_current = self.open_lanes | self.request
         if load:
-            present, positions = self.queue.popleft()
+            present, positions, overrun, sector, record = self.queue.popleft()
+            entry_hits.pop(0)
+            self.overrun = overrun
+            self.sector = sector
+            self.loaded.append(record)
+            record["loaded"] = cycle
             self.active = True
             self.loading = True
             self.present = present
@@ -386,6 +434,7 @@
             self.mark_load = present
             self.loads += 1
         else:
+            self.overrun |= self.overflow_event & tested_current
             self.loading = False
             self.mark_load = 0
         if issue:
@@ -401,6 +450,7 @@
             elif self.word == self.last_word:
                 self.active = False
                 self.sector_done = 1
+                self.loaded[-1]["done"] = cycle
             else:
                 self.word += 1
                 self.current = lowest(self.present)
@@ -411,13 +461,31 @@
         self.overflow_sector = sector_next
 
         # UPDATE: sector window and mark queue
-        # A sector enters the queue in the cycle after its window closes.
+        # A sector enters the queue in the cycle after its window closes, and its lanes' offsets are taken then. A
+        # full queue drops its older entry, whose data is then further behind the counts than the overflow rule's
+        # limit.
+        for entry, hits in zip(self.queue, entry_hits):
+            entry[2] |= hits
+        self.dropped = 0
         if self.closed_entry is not None:
             record = self.closed_entry
-            record["queued"] = len(self.queue) < 2
-            if record["queued"]:
-                self.queue.append((record["present"], record["positions"]))
+            if len(self.queue) == 2:
+                self.queue.popleft()[4]["dropped"] = True
+                self.dropped = 1
+            self.pushes += 1
+            record["queued"] = True
+            record["dropped"] = False
+            self.queue.append([record["present"], record["positions"], 0, self.pushes, record])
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
@@ -428,16 +496,40 @@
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
@@ -450,19 +542,20 @@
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
@@ -483,7 +576,7 @@
         return (not self.active and not self.queue and self.closed_entry is None and not self.fifo
                 and not self.out_valid and not self.skid_valid and self.answer_valid == 0
                 and self.credits == FIFO_WORDS and not self.transfer_event and not self.sector_done
-                and not self.overflow_event and not self.missing_event)
+                and not self.overflow_event and not self.missing_event and not self.window_open)
 
 
 def ready_at(fmt_ready, cycle):
@@ -525,8 +618,9 @@
 
     With detail set, the Top instance is returned as well: its transfers list gives (cycle, lane, data),
     sectors lists every closed window, overflows, counted and missing give (cycle, lane mask),
-    overflow_sectors gives (cycle, lane, sector) for each event with the sector numbered by its load, and
-    registers holds the top registers after the run."""
+    overflow_sectors gives (cycle, lane, sector) for each event with the sector numbered as it entered the
+    queue, loaded lists the windows in the order that the merge read them (each with its load cycle and the
+    cycle that issued its last word), and registers holds the top registers after the run."""
     top = run(bit_streams_per_lane, sector_words, lane_en, sync_pattern, fmt_ready)
     words = [(lane, data) for _, lane, data in top.transfers]
     if detail:
