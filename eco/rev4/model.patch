--- a/model/dsp.py
+++ b/model/dsp.py
@@ -11,18 +11,34 @@
 
 # HANG-UP DETECTOR
 # While the lane acquires, the slicer errors above 5/16 LEVEL are counted over windows of symbols. Symbols
-# at level 0 are left out, so that a silent input never completes a window. Three windows in a row with
-# many such errors move the phase by half a sample, off the timing detector's false lock point. A window
-# with few puts the detector to rest until TR_EN is cleared, and so do the third move and the end of the
-# twelfth window. The limits keep a slow loop, or a lane beyond the specified crosstalk, from being moved
-# into its periodic preamble or its data.
+# at level 0 are left out, so that a silent input never completes a window. A window with many errors adds
+# one to a run, a window with some keeps the run and a quieter one clears it. A run of three moves the phase
+# by half a sample, off the timing detector's false lock point, but only while the window's last quarter
+# still holds errors, because a lane that has just left the false point would be moved back onto it; only
+# while the loop's frequency lies below HANGUP_FREQ, because a lane
+# whose integrator has learned an offset is pulling in, and its errors come from the pull-in, not from the
+# false point. HANGUP_QUIET windows in a row with few errors put the detector to rest until TR_EN is cleared,
+# since a lane at the false point can show one such window, and so do the sixth move and the end of the eighteenth
+# window, which keep a lane beyond the specified crosstalk from being moved in its data.
+# While the detector watches the lane, the integral path takes one step of KI less, twice its gain, since with
+# crosstalk from unlocked neighbors and noise a lane at the envelope's 0.5% could otherwise take thousands of symbols
+# to learn its frequency, and the loop's integrator is held at INTEG_FLOOR or above: a symbol rate
+# above the sample rate is outside the design, and with crosstalk and noise the detector error of an unlocked
+# lane could otherwise hold the integrator on the wrong side for thousands of symbols. The floor lies a little
+# below 0, so that a lane at 0% keeps its excursions on both sides while it acquires.
 HANGUP_WINDOW = 128              # symbols away from level 0
 HANGUP_LOCKED = 16               # fewer errors in a window
-HANGUP_HIGH = 36                 # at least this many
-HANGUP_RUN = 3                   # windows in a row
-HANGUP_MOVES = 3
-HANGUP_WINDOWS = 12              # windows after TR_EN is set, after which the detector rests
+HANGUP_QUIET = 2                 # such windows in a row put the detector to rest
+HANGUP_KEEP = 24                 # at least this many keep the run
+HANGUP_HIGH = 36                 # at least this many add to it
+HANGUP_RUN = 3
+HANGUP_RECENT = 32               # last symbols of a window
+HANGUP_RECENT_HITS = 6           # errors among them for a move
+HANGUP_MOVES = 6
+HANGUP_WINDOWS = 18              # windows after TR_EN is set, after which the detector rests
+HANGUP_FREQ = 80                 # frequency (integ >> 8) at and above which the detector does not move
 HANGUP_SATURATE = 63
+INTEG_FLOOR = -2048              # least integrator value while the hang-up detector is not at rest (-0.012%)
 
 # REGISTER DEFAULTS
 # KP = 0 is the strongest proportional path. With KI = 1 a signal of 20 LSB per level step locks at
@@ -175,6 +191,7 @@
         self.last_z = 0
         self.last_m = 0
         self.integ = 0
+        self.floor_holds = 0             # updates that met the integrator's floor, for the tests
         self.prop = 0
         self.w = 0
 
@@ -186,7 +203,9 @@
         self.hd_hits = 0
         self.hd_high = 0
         self.hd_moves = 0
+        self.hd_quiet = 0
         self.hd_windows = 0
+        self.hd_recent = 0
         self.rest = 0
         self.jump = 0
 
@@ -263,7 +282,7 @@
                     b = 1
                     stuff = 1
                 else:
-                    mu = 0
+                    # no spare sample left: the phase wraps on the same base point and one symbol is dropped
                     clamp = 1
             elif total >= PHASE_ONE:
                 if self.b == 1:
@@ -319,7 +338,11 @@
         integ, prop = self.integ, self.prop
         if self.ted_valid:
             if cfg["tr_en"]:
-                integ = sat(self.integ + ((self.ted_e << 4) >> cfg["ki"]), 24)
+                ki = cfg["ki"] - 1 if not self.rest and cfg["ki"] > 0 else cfg["ki"]
+                integ = sat(self.integ + ((self.ted_e << 4) >> ki), 24)
+                if not self.rest and integ < INTEG_FLOOR:
+                    integ = INTEG_FLOOR
+                    self.floor_holds += 1
             prop = (self.ted_e << 4) >> cfg["kp"]
         w = sat((self.integ >> 8) + (self.prop if cfg["tr_en"] else 0), 16)
 
@@ -329,21 +352,31 @@
             error = self.sl_z - self.sl_m * self.sl_level
             hd_hit = int(abs(error) > (self.sl_level >> 2) + (self.sl_level >> 4))
             hd_count = int(self.sl_m != 0)
-        hd_symbols, hd_hits, hd_high = self.hd_symbols, self.hd_hits, self.hd_high
+        hd_symbols, hd_hits, hd_high, hd_recent = self.hd_symbols, self.hd_hits, self.hd_high, self.hd_recent
         hd_windows, hd_moves, rest, jump = self.hd_windows, self.hd_moves, self.rest, 0
+        hd_quiet = self.hd_quiet
         if not cfg["tr_en"]:
-            hd_symbols = hd_hits = hd_high = hd_windows = hd_moves = rest = 0
+            hd_symbols = hd_hits = hd_high = hd_recent = hd_windows = hd_moves = rest = 0
+            hd_quiet = 0
         elif self.hd_valid and self.hd_count and not self.rest:
             hd_symbols = (self.hd_symbols + 1) % HANGUP_WINDOW
             hd_hits = min(self.hd_hits + self.hd_hit, HANGUP_SATURATE)
+            if self.hd_symbols >= HANGUP_WINDOW - HANGUP_RECENT:
+                hd_recent = min(self.hd_recent + self.hd_hit, HANGUP_RECENT_HITS)
             if hd_symbols == 0:
-                hd_high = self.hd_high + 1 if hd_hits >= HANGUP_HIGH else 0
-                jump = int(hd_high == HANGUP_RUN)
+                if hd_hits >= HANGUP_HIGH:
+                    hd_high = min(self.hd_high + 1, HANGUP_RUN)
+                elif hd_hits < HANGUP_KEEP:
+                    hd_high = 0
+                jump = int(hd_high == HANGUP_RUN and hd_recent == HANGUP_RECENT_HITS
+                           and (self.integ >> 8) < HANGUP_FREQ)
                 hd_moves = self.hd_moves + jump
+                hd_quiet = self.hd_quiet + 1 if hd_hits < HANGUP_LOCKED else 0
                 hd_windows = self.hd_windows + 1
-                rest = int(hd_hits < HANGUP_LOCKED or hd_moves == HANGUP_MOVES or hd_windows == HANGUP_WINDOWS)
+                rest = int(hd_quiet >= HANGUP_QUIET or hd_moves == HANGUP_MOVES or hd_windows == HANGUP_WINDOWS)
                 hd_high = 0 if jump else hd_high
                 hd_hits = 0
+                hd_recent = 0
 
         # gain and offset loops
         a1_err, a1_m = self.a1_err, self.a1_m
@@ -435,7 +468,8 @@
         self.ted_e, self.last_z, self.last_m = ted_e, last_z, last_m
         self.integ, self.prop, self.w = integ, prop, w
         self.hd_hit, self.hd_count, self.hd_symbols, self.hd_hits = hd_hit, hd_count, hd_symbols, hd_hits
-        self.hd_high, self.hd_windows, self.hd_moves = hd_high, hd_windows, hd_moves
+        self.hd_high, self.hd_windows, self.hd_moves, self.hd_recent = hd_high, hd_windows, hd_moves, hd_recent
+        self.hd_quiet = hd_quiet
         self.rest, self.jump = rest, jump
         self.a1_err, self.a1_m = a1_err, a1_m
         self.a2_product, self.a2_err = a2_product, a2_err
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -78,7 +78,8 @@
                  broken=None, impairments=None, xt_enable=True, loops=False, equalizer=False,
                  exact=True, predict=False, phases=(("on", True),), acquire_random=RANDOM_PREAMBLE,
                  planted=(), tail=TAIL, tail_changes=None, wanted=None, kp=KP, ki=KI, search=True,
-                 idle=IDLE_PREAMBLE, loop_shift=AGC_SHIFT | OFS_SHIFT << 8, recentre=False):
+                 idle=IDLE_PREAMBLE, loop_shift=AGC_SHIFT | OFS_SHIFT << 8, recentre=False, sweep_tracks=False,
+                 trials=12):
         self.name = name
         self.seed = seed
         self.sector_words = sector_words
@@ -104,6 +105,8 @@
         self.idle = idle                # symbols of 4T pattern after the random preamble
         self.loop_shift = loop_shift    # None leaves TR_GAIN and LOOP_SHIFT at reset, with kp and ki at 0 and 1
         self.recentre = recentre        # some canceller must have recentred when the counters are read
+        self.sweep_tracks = sweep_tracks  # tracks and noise drawn from the seed as the envelope sweep draws them
+        self.trials = trials            # seeds tried by the search
 
 
 # CASES
@@ -121,8 +124,12 @@
 
 
 # PHASE CLAMP RECORDS
-# Lane 3 of phase_wrap clamps for a while in its preamble and recovers, and lanes 1 and 2 are driven
-# past the symbol rate after their data and clamp in every cycle from then on.
+# Lane 3 of phase_wrap locks at 0%, and its symbols then come 0.3% early for 1,000 symbols after the hang-up
+# detector has come to rest: it wraps its phase at the spare sample's end in its preamble and locks again at 0.1%.
+# Lanes 1 and 2 are driven past the symbol rate after their data and wrap again and again from then on, at most
+# CLAMP_REPEAT cycles apart up to the end of the model's run.
+CLAMP_REPEAT = 1024
+
 
 def transient_then_persistent(records):
     transient = records[3]["last"] is not None and records[3]["last"] < records[3]["data_start"]
@@ -151,13 +158,15 @@
                                  dc=DC, gain=GAIN),
          loops=True, equalizer=True),
     Case("phase_wrap", seed=17, offsets=(0, 30, 60, 90), acquire_random=3000, tail=1500,
-         impairments=impairments(periods=(1.0, 1.0, 1.001, 1.005), phases=(0.0, 0.995, 0.0, 0.0), dc=DC, gain=GAIN,
-                                 changes={3: [(1000, 0.997), (2000, 1.005)]}),
+         impairments=impairments(periods=(1.0, 1.0, 1.001, 1.0), phases=(0.0, 0.995, 0.0, 0.0), dc=DC, gain=GAIN,
+                                 changes={3: [(1200, 0.997), (2200, 1.001)]}),
          tail_changes={1: [(100, 0.995)], 2: [(100, 0.995)]}, loops=True, equalizer=True,
          wanted=transient_then_persistent),
+    # Lane 0's data begin 3,500 symbols in, at 0.5% with KP 1 and KI 3, which is outside the envelope's lock time
+    # and loop gains: most draws leave a lane short of lock there, and the search takes up to 24.
     Case("sector_queue", seed=18, sectors=2, offsets=(0, 5000, 10000, 15000),
          impairments=impairments(periods=(1.005,) * 4, phases=(0.1, 0.6, 0.3, 0.9), xt=0.05, dc=DC, gain=GAIN),
-         loops=True, planted=(5000, LAST_MARK), recentre=True),
+         loops=True, planted=(5000, LAST_MARK), recentre=True, trials=24),
     Case("lost_lead_mark", seed=19, sector_words=523, sectors=3, offsets=(8266, 0, 9000, 9040), broken={1: (1,)},
          impairments=impairments(dc=DC, gain=GAIN, xt=0.05), loops=True),
     # Clean samples at one bit a cycle for the long formatter stall: eleven sectors back to back, lane 2's marks
@@ -165,6 +174,11 @@
     # the seed is taken as drawn and the bench judges the words against the model's detection.
     Case("stall_long", seed=19, sector_words=499, sectors=11, offsets=(2500, 1300, 0, 3773),
          impairments=impairments(noise=0.0), xt_enable=False, loops=True, exact=False, predict=True, search=False),
+    # The stall over a queued sector that a lane lacks: six sectors of 567 words with preambles of 408, 635, 817 and
+    # 453 bits, lane 2's marks last and lost in the second and third sectors.
+    Case("stall_queued", seed=20, sector_words=567, sectors=6, offsets=(0, 227, 409, 45), broken={2: (1, 2)},
+         acquire_random=408, idle=0, impairments=impairments(noise=0.0), xt_enable=False, loops=True, exact=False,
+         predict=True, search=False),
 ]
 
 # OPERATING ENVELOPE CORNERS
@@ -197,12 +211,54 @@
          impairments=impairments(phases=(0.45, 0.468, 0.526, 0.55), noise=0.0, dc=(1.5, -0.88, -1.23, -2.0),
                                  gain=(1.02, 0.984, 1.025, 0.97)),
          xt_enable=False, loops=True, search=False),
+    # lanes whose error windows hover around the hang-up detector's threshold, beside one far from it
+    Case("lock_hover", seed=521, offsets=(0, 1, 2, 3), acquire_random=EDGE_LOCK, idle=0, kp=0, ki=1, loop_shift=None,
+         impairments=impairments(phases=(0.25, 0.518, 0.47, 0.531), noise=0.0, dc=(0.0, -0.99, -0.25, -1.04),
+                                 gain=(1.0, 1.001, 1.006, 0.991)),
+         xt_enable=False, loops=True, exact=False, predict=True, search=False),
+]
+
+# LOCK AT THE ENVELOPE'S CORNER
+# Every lane at 0.5% with 5% crosstalk from each neighbor and 2 LSB of noise, near half a sample, every lane
+# register but LANE_CTRL and the canceller's at reset, and the mark at the specified lock time. The inner lane 1
+# must pull its integrator from 0 to the offset through the detector errors of its unlocked neighbors.
+CASES += [
+    Case("lock_corner", seed=1195, offsets=(0, 1, 2, 3), acquire_random=EDGE_LOCK, idle=0, kp=0, ki=1,
+         loop_shift=None,
+         impairments=impairments(periods=(1.005,) * 4, phases=(0.52, 0.4754, 0.505, 0.46), xt=EDGE_XT,
+                                 noise=EDGE_NOISE, dc=(1.5, -0.44, 0.5, -2.0), gain=(1.02, 1.0076, 1.0, 1.03)),
+         loops=True, exact=False, predict=True, search=False),
 ]
 
+# LOCK WHILE PULLING IN
+# The envelope sweep's point of seed 304 at the corner, drawn as the sweep draws it: 125 words after a random
+# preamble of the specified lock time, every lane at 0.5% with 5% crosstalk from each neighbor and 2 LSB of noise.
+# Lane 1 pulls its integrator in slowly, and a detector that moves it while it does so takes it past symbol 4,000.
+CASES += [
+    Case("lock_pull", seed=304, sector_words=125, offsets=(0, 0, 0, 0), acquire_random=EDGE_LOCK, idle=0, kp=0,
+         ki=1, loop_shift=None,
+         impairments=impairments(periods=(1.005,) * 4, phases=(0.506199, 0.539886, 0.488318, 0.512648), xt=EDGE_XT,
+                                 noise=EDGE_NOISE, dc=DC, gain=GAIN),
+         loops=True, exact=False, predict=True, search=False, sweep_tracks=True),
+]
+
+# SLIP AT THE SPARE SAMPLE'S END
+# Lanes 0 and 2 lock with their stuff taken (phase 0.7), and their symbols then come one sample early over 200
+# symbols of the preamble, which takes them past the spare sample. Each must drop a symbol and lock again before
+# its mark, where a lane held at the end of the spare sample stays half a sample off.
+CASES += [
+    Case("lock_slip", seed=2207, offsets=(0, 1, 2, 3), acquire_random=EDGE_LOCK, idle=0, kp=0, ki=1, loop_shift=None,
+         impairments=impairments(phases=(0.7, 0.45, 0.7, 0.55), noise=0.5, dc=(1.5, -0.44, 0.5, -2.0),
+                                 gain=(1.02, 1.0076, 1.0, 1.03),
+                                 changes={0: [(2000, 0.995), (2200, 1.0)], 2: [(1500, 0.995), (1700, 1.0)]}),
+         xt_enable=False, loops=True, exact=False, predict=True, search=False),
+]
 
 # TRACKS AND SIGNAL
 
 def build_tracks(case, rng):
+    if case.sweep_tracks:
+        return sweep_tracks(case, rng)
     tracks = []
     for lane in range(4):
         preamble = case.acquire_random + case.idle + case.offsets[lane]
@@ -223,6 +279,22 @@
     return tracks
 
 
+def sweep_tracks(case, rng):
+    # one sector each after the same random preamble, drawn in the envelope sweep's order, so that a sweep point's
+    # seed gives the same tracks and, through the same channel call, the same noise
+    tracks = []
+    for _ in range(4):
+        track = channel.Track(rng, case.sector_words, 1, case.acquire_random)
+        track.bits[:case.acquire_random] = rng.integers(0, 2, case.acquire_random, dtype=np.uint8)
+        track.extend(len(track.bits) + case.tail)
+        tracks.append(track)
+    for track in tracks:
+        found = channel.detected_marks(track.bits, 32 * case.sector_words)
+        if found != track.mark_ends:
+            raise RuntimeError("%s: sync pattern found at %s, intended %s" % (case.name, found, track.mark_ends))
+    return tracks
+
+
 def truth_words(case, tracks):
     words = []
     boundaries = []
@@ -299,14 +371,16 @@
     window = {}
     clamps = [{"last": None, "run_from": None} for _ in range(4)]
 
+    # run_from is the first clamp of a series that goes on at most CLAMP_REPEAT cycles apart to the end of the run
     def trace(cycle, lanes, outputs):
         for number, out in enumerate(outputs):
             record = clamps[number]
+            index = cycle - QUIET
             if out["phase_clamp"]:
-                record["last"] = cycle - QUIET
-                if record["run_from"] is None:
-                    record["run_from"] = cycle - QUIET
-            else:
+                if record["last"] is None or index - record["last"] > CLAMP_REPEAT:
+                    record["run_from"] = index
+                record["last"] = index
+            elif record["last"] is not None and index - record["last"] > CLAMP_REPEAT:
                 record["run_from"] = None
         if cycle < window_start:
             return
@@ -418,7 +492,7 @@
 
 def generate(case):
     report = []
-    for trial in range(12 if case.search else 1):
+    for trial in range(case.trials if case.search else 1):
         seed = case.seed + 1000 * trial
         tracks, analog, truth, boundaries, data_end, results = attempt(case, seed)
         for label, _, words, top, window, errors, _, clamps in results:
@@ -570,6 +644,8 @@
 SWEEP_PREAMBLE = 4000
 RESET_SHIFTS = 0x605             # LOOP_SHIFT after reset
 CASE_SHIFTS = AGC_SHIFT | OFS_SHIFT << 8
+HALF_DRAWS = 500
+EDGE_DRAWS = 600
 LOCK_PHASE_SETS = [WORST_PHASES, (0.468, 0.526, 0.48, 0.52)] + PHASE_SETS[:2]
 
 
@@ -623,6 +699,132 @@
     return rows
 
 
+# ENVELOPE GRIDS WITH DRAWN AFE ERRORS
+# Each draw gives four starting phases between 0.45 and 0.55 samples, AFE gains between 0.97 and 1.03 and offsets
+# between -2 and 1.5 LSB, and LOOP_SHIFT 0x605 or 0x80C by turns; the lanes run as in the sweep above. A lane counts
+# as locked from the end of the last 64-bit block that matches the track at no bit shift near its own with fewer than
+# 16 errors, or in which it slips to another shift, so that a lane that locks and later stays out of lock, or slips
+# and locks again, counts from its last loss; single detection errors after that are its errors.
+DRAWN_GRIDS = {
+    # name: periods (a tuple for each lane, or None for 0 and 0.5% drawn lane by lane), crosstalk, noise, EQ_TAPS
+    "drawn_corner": ((1.005,) * 4, EDGE_XT, EDGE_NOISE, EQ_TAPS),
+    "drawn_zero": ((1.0,) * 4, EDGE_XT, EDGE_NOISE, EQ_TAPS),
+    "drawn_quarter": ((1.0025,) * 4, EDGE_XT, EDGE_NOISE, EQ_TAPS),
+    "drawn_mixed": (None, EDGE_XT, EDGE_NOISE, EQ_TAPS),
+    "drawn_taps11": ((1.005,) * 4, EDGE_XT, EDGE_NOISE, 11),
+    "drawn_clean0": ((1.0,) * 4, 0.0, 0.0, EQ_TAPS),
+    "drawn_clean01": ((1.001,) * 4, 0.0, 0.0, EQ_TAPS),
+    "drawn_clean025": ((1.0025,) * 4, 0.0, 0.0, EQ_TAPS),
+    "drawn_clean05": ((1.005,) * 4, 0.0, 0.0, EQ_TAPS),
+}
+DRAWN_BLOCK = 64
+DRAWN_BAD = 16                   # errors in a block that count it out of lock
+DRAWN_NEAR = 16                  # bit shifts on either side of the lane's own
+
+
+def drawn_point(grid, point_seed):
+    periods, xt, noise, taps = DRAWN_GRIDS[grid]
+    draw = np.random.default_rng(point_seed)
+    phases = tuple(round(float(phase), 6) for phase in draw.uniform(0.45, 0.55, 4))
+    gains = tuple(round(float(gain), 4) for gain in draw.uniform(0.97, 1.03, 4))
+    offsets = tuple(round(float(offset), 3) for offset in draw.uniform(-2.0, 1.5, 4))
+    if periods is None:
+        periods = tuple(float(period) for period in draw.choice([1.0, 1.005], 4))
+    return periods, phases, gains, offsets, xt, noise, taps, RESET_SHIFTS if point_seed % 2 == 0 else CASE_SHIFTS
+
+
+def drawn_lock(detected, truth, data_start):
+    detected = np.asarray(detected, dtype=np.uint8)
+    tail = slice(data_start, len(truth) - TAIL)
+    best = None
+    for shift in range(SWEEP_SHIFTS):
+        if len(detected) < shift + len(truth) - TAIL:
+            break
+        wrong = int(np.count_nonzero(detected[shift:][tail] != truth[tail]))
+        if best is None or wrong < best[0]:
+            best = (wrong, shift)
+    if best is None:
+        return None, None, None
+    own = best[1]
+    lock, slips, errors, current = 0, 0, 0, None
+    for start in range(0, len(truth) - TAIL - DRAWN_BLOCK, DRAWN_BLOCK):
+        counts = {}
+        for shift in range(max(0, own - DRAWN_NEAR), own + DRAWN_NEAR + 1):
+            if start + shift + DRAWN_BLOCK <= len(detected):
+                counts[shift] = int(np.count_nonzero(detected[start + shift:start + shift + DRAWN_BLOCK]
+                                                     != truth[start:start + DRAWN_BLOCK]))
+        if not counts or min(counts.values()) >= DRAWN_BAD:
+            lock, current, errors = start + DRAWN_BLOCK, None, 0
+            continue
+        if current is not None and counts.get(current, DRAWN_BAD) >= DRAWN_BAD:
+            slips += 1
+            lock, errors = start, 0
+        if current is None or counts.get(current, DRAWN_BAD) >= DRAWN_BAD:
+            current = min(counts, key=counts.get)
+        if start >= data_start:
+            errors += counts[current]
+    return lock, slips, errors
+
+
+def drawn_sweep_point(point):
+    grid, point_seed = point
+    periods, phases, gains, offsets, xt, noise, taps, loop_shift = drawn_point(grid, point_seed)
+    rng = np.random.default_rng(point_seed)
+    tracks = []
+    for _ in range(4):
+        track = channel.Track(rng, SWEEP_WORDS, 1, SWEEP_PREAMBLE)
+        track.bits[:SWEEP_PREAMBLE] = rng.integers(0, 2, SWEEP_PREAMBLE, dtype=np.uint8)
+        track.extend(len(track.bits) + TAIL)
+        tracks.append(track)
+    case = Case("sweep", point_seed, impairments=impairments(periods=periods, phases=phases, noise=noise, dc=offsets,
+                                                             gain=gains, xt=xt),
+                loops=True, kp=0, ki=1, loop_shift=loop_shift)
+    cycles = int(np.ceil(len(tracks[0].bits) * max(periods))) + channel.LEAD_SAMPLES
+    analog = channel.channel(tracks, case.impairments, cycles, rng)
+    lanes = run_lanes(analog, lane_configs(case, setup_writes(case, True)), quiet=QUIET, eq_taps=taps)
+    rows = []
+    for number, (lane, track) in enumerate(zip(lanes, tracks)):
+        lock, slips, errors = drawn_lock(lane.bits, track.bits, SWEEP_PREAMBLE + channel.MARK_BITS)
+        rows.append((grid, point_seed, number, periods[number], phases[number], gains[number], offsets[number],
+                     loop_shift, lock, slips, errors, len(lane.jumps), lane.clamps))
+    return rows
+
+
+def drawn_sweep(jobs, grid, seeds, draws, output):
+    points = [(grid, seed * 1000 + draw) for seed in seeds for draw in range(draws)]
+    groups = {}
+    with Pool(jobs) as pool, open(output, "w") as handle:
+        handle.write("grid,seed,lane,period,phase,gain,offset,loop_shift,lock,slips,errors_after_lock,moves,clamps\n")
+        for rows in pool.imap_unordered(drawn_sweep_point, points):
+            for row in rows:
+                handle.write(",".join("" if value is None else str(value) for value in row) + "\n")
+                inner = 0 < row[2] < 3
+                group = groups.setdefault((row[3], row[7], inner), [0, 0, 0, 0, 0, 0])
+                group[0] += 1
+                if row[8] is None or row[8] > SWEEP_PREAMBLE:
+                    group[1] += 1
+                else:
+                    group[2] = max(group[2], row[8])
+                    group[3] += row[10]
+                group[4] += row[11]
+                group[5] += row[12] > 0
+            handle.flush()
+
+    # SUMMARY
+    # A lane counts as locked when its last loss of lock ends within the preamble of SWEEP_PREAMBLE symbols.
+    print("%-8s %-6s %-6s %6s %9s %10s %13s %6s %7s" % ("period", "shifts", "place", "lanes", "unlocked",
+                                                         "worst lock", "errors/bits", "moves", "clamped"))
+    totals = [0, 0, 0]
+    for key in sorted(groups):
+        lanes, unlocked, worst, errors, moves, clamped = groups[key]
+        bits = (lanes - unlocked) * 32 * SWEEP_WORDS
+        print("%-8.4f 0x%03x  %-6s %6d %9d %10d %6d/%-7d %6d %7d" % (
+            key[0], key[1], "inner" if key[2] else "outer", lanes, unlocked, worst, errors, bits, moves, clamped))
+        totals = [totals[0] + lanes, totals[1] + unlocked, max(totals[2], worst)]
+    print("%s: %d lanes, %d unlocked at symbol %d, slowest lock at symbol %d" % (
+        grid, totals[0], totals[1], SWEEP_PREAMBLE, totals[2]))
+
+
 def sweep_points(grid, seeds):
     points = []
     if grid == "gains":
@@ -658,6 +860,26 @@
                         for noise in (0.0, 0.5, 1.0, EDGE_NOISE):
                             points += [(period, phases, xt, noise, seed, 0, 1, False, SWEEP_PREAMBLE, 0, loop_shift)
                                        for seed in seeds]
+    elif grid == "half":
+        # clean lanes near half a sample, 500 draws of four starting phases for each seed
+        for loop_shift in (RESET_SHIFTS, CASE_SHIFTS):
+            for seed in seeds:
+                for draw in range(HALF_DRAWS):
+                    point_seed = seed * 1000 + draw
+                    phases = tuple(round(float(phase), 6) for phase in
+                                   np.random.default_rng(point_seed).uniform(0.45, 0.55, 4))
+                    points.append((1.0, phases, 0.0, 0.0, point_seed, 0, 1, False, SWEEP_PREAMBLE, 0, loop_shift))
+    elif grid == "edge":
+        # the envelope's corner of offset, crosstalk and noise, 600 draws of four starting phases between 0.45 and
+        # 0.55 samples for each seed
+        for loop_shift in (RESET_SHIFTS, CASE_SHIFTS):
+            for seed in seeds:
+                for draw in range(EDGE_DRAWS):
+                    point_seed = seed * 1000 + draw
+                    phases = tuple(round(float(phase), 6) for phase in
+                                   np.random.default_rng(point_seed).uniform(0.45, 0.55, 4))
+                    points.append((1.005, phases, EDGE_XT, EDGE_NOISE, point_seed, 0, 1, False, SWEEP_PREAMBLE, 0,
+                                   loop_shift))
     else:
         raise ValueError("no sweep grid %s" % grid)
     return points
@@ -706,9 +928,14 @@
     parser.add_argument("names", nargs="*")
     parser.add_argument("--jobs", type=int, default=4)
     parser.add_argument("--sweep", metavar="CSV", help="run the envelope sweep into CSV instead of writing cases")
-    parser.add_argument("--grid", default="envelope", help="sweep grid: gains, envelope, corner, lock")
+    parser.add_argument("--grid", default="envelope", help="sweep grid: gains, envelope, corner, lock, half, edge, or "
+                        "one of the grids with drawn AFE errors: %s" % ", ".join(DRAWN_GRIDS))
+    parser.add_argument("--draws", type=int, default=1000, help="draws of each seed in the grids with drawn AFE errors")
     parser.add_argument("--seeds", type=int, nargs="+", default=[801, 802, 803, 804, 805])
     arguments = parser.parse_args()
+    if arguments.sweep and arguments.grid in DRAWN_GRIDS:
+        drawn_sweep(arguments.jobs, arguments.grid, arguments.seeds, arguments.draws, arguments.sweep)
+        return
     if arguments.sweep:
         sweep(arguments.jobs, arguments.grid, arguments.seeds, arguments.sweep)
         return
--- a/model/stall_case.py
+++ b/model/stall_case.py
@@ -15,6 +15,7 @@
 OUTPUT = os.path.join(ROOT, "tests", "cases", "stall_over", "expect.hex")
 LONG_CASE = os.path.join(ROOT, "tests", "cases", "stall_long")
 LONG_STALL_CYCLES = 31451
+QUEUED_CASE = os.path.join(ROOT, "tests", "cases", "stall_queued")
 
 # STIMULUS OF THE STALL_OVER RUN
 # The bench's analog register holds the case's first value in core cycle STREAM_START, counted as the model
@@ -215,14 +216,116 @@
           f"{top.overflows}, counted {top.counted}, ERR {top.registers.err:02x}, OVERFLOW_COUNT {count}")
 
 
+# STALL OVER A QUEUED SECTOR
+# The formatter stops from the middle of the second sector's wait until the fifth sector is queued. Lane 2 has no
+# mark in the second and third sectors, so while the merge is held on the second sector, lane 2's next queued
+# sector is the fourth, in the queue's second entry, and its rule must fire against that sector's mark. The stall
+# is placed against lane 2's mark of the fourth sector, from 27,714 bits before it to 21,494 bits after it.
+QUEUED_LANE = 2
+QUEUED_SECTOR = 3
+QUEUED_BEFORE_MARK = 27714
+QUEUED_STALL_CYCLES = 49208
+QUEUED_MARGIN = 400      # cycles on each side of lane 2's event without any other event, for the register reads
+
+
+class WindowSink:
+    """The bench's fmt_ready for a stall between two core cycles."""
+
+    def __init__(self, start, cycles):
+        self.start = start
+        self.end = start + cycles
+        self.ready = True
+
+    def update(self, cycle, transfer):
+        self.ready = not self.start <= cycle + 1 < self.end
+
+
+class Snapshots:
+    """ERR and OVERFLOW_COUNT after chosen cycles."""
+
+    def __init__(self, cycles):
+        self.cycles = set(cycles)
+        self.values = {}
+
+    def __call__(self, cycle, top):
+        if cycle - 1 in self.cycles:
+            self.values[cycle - 1] = (top.registers.err, top.registers.overflow_count)
+
+
+def stall_queued(folder=QUEUED_CASE, start=STREAM_START, margin=4000):
+    analog, info, writes = load_case(folder)
+    cycles = start + info[0] + margin
+    streams = lane_streams(analog, writes, start, cycles)
+    clear = run_top(streams, writes, cycles, WindowSink(0, 0))
+    predicted = [int(line, 16) for line in read_hex(os.path.join(folder, "predicted_on.hex"))]
+    if [lane << 32 | data for _, lane, data in clear.transfers] != predicted:
+        raise SystemExit("the lanes from reset detect other words than the case's prediction")
+    present = [record["present"] for record in clear.sectors]
+    if present != [0xF, 0xB, 0xB, 0xF, 0xF, 0xF]:
+        raise SystemExit(f"sectors {[hex(mask) for mask in present]}, lane 2 must be left out of the second and third")
+    mark = clear.sectors[QUEUED_SECTOR]["wide_positions"][QUEUED_LANE]
+    bit_cycles = [cycle for cycle, bit in enumerate(streams[QUEUED_LANE]) if bit is not None]
+    sink = WindowSink(bit_cycles[mark] - QUEUED_BEFORE_MARK, QUEUED_STALL_CYCLES)
+
+    # the stalled run, once to find lane 2's event and once more for the registers on each side of it
+    top = run_top(streams, writes, cycles, sink)
+    own = [cycle for cycle, lane, sector in top.overflow_sectors if lane == QUEUED_LANE]
+    counted = [cycle for cycle, mask in top.counted if mask >> QUEUED_LANE & 1]
+    if not own or counted != own[:1] or not sink.start <= own[0] < sink.end:
+        raise SystemExit(f"lane {QUEUED_LANE} events {own}, counted {counted}, one counted event in the stall wanted")
+    event = own[0]
+    sector = dict(((cycle, lane), number) for cycle, lane, number in top.overflow_sectors)[(event, QUEUED_LANE)]
+
+    # Sectors are numbered from 1 as they enter the queue. At the event the merge still reads the second sector
+    # and the queue holds the third and fourth, until the fifth closes and drops the third.
+    dropped = [index for index, record in enumerate(top.sectors) if record.get("dropped")]
+    held = top.loaded[1] is top.sectors[1] and top.loaded[1]["done"] > event
+    if sector != QUEUED_SECTOR + 1 or dropped != [2] or not held or top.sectors[4]["cycle"] < event:
+        raise SystemExit(f"lane {QUEUED_LANE}'s event in cycle {event} belongs to sector {sector}, dropped {dropped}, "
+                         f"not to the queue's second entry")
+    others = [cycle for cycle, _ in top.overflows if cycle != event and abs(cycle - event) <= QUEUED_MARGIN]
+    if others:
+        raise SystemExit(f"events at {others} within {QUEUED_MARGIN} cycles of lane {QUEUED_LANE}'s in cycle {event}")
+    if not top.registers.err >> QUEUED_LANE & 1:
+        raise SystemExit(f"ERR {top.registers.err:02x} lacks lane {QUEUED_LANE}'s overflow")
+    snapshots = Snapshots((event - QUEUED_MARGIN, event + QUEUED_MARGIN))
+    again = run_top(streams, writes, cycles, WindowSink(sink.start, QUEUED_STALL_CYCLES), snapshots)
+    if again.transfers != top.transfers:
+        raise SystemExit("the second run differs from the first")
+    return top, sink, event, sector, dropped, snapshots.values
+
+
+def write_queued(output, ports):
+    top, sink, event, sector, dropped, values = stall_queued()
+    registers = top.registers
+    before = values[event - QUEUED_MARGIN]
+    after = values[event + QUEUED_MARGIN]
+    fields = [STREAM_START, sink.start, QUEUED_STALL_CYCLES, len(top.transfers), registers.sector_count,
+              registers.overflow_count, registers.err, registers.missing_count, event, QUEUED_MARGIN, before[1],
+              before[0], after[1], after[0]]
+    with open(output, "w") as handle:
+        handle.write("\n".join([HEADER] + [f"{value:08x}" for value in fields]) + "\n")
+    with open(ports, "w") as handle:
+        handle.write("\n".join([HEADER] + [f"{lane << 32 | data:09x}" for _, lane, data in top.transfers]) + "\n")
+    print(f"stream from core cycle {STREAM_START}, stall from {sink.start} to {sink.end}, {len(top.transfers)} words "
+          f"in {registers.sector_count} sectors, dropped {dropped}; lane {QUEUED_LANE}'s event in cycle {event} for "
+          f"queued sector {sector}; overflow events {top.overflow_sectors}, counted {top.counted}; ERR "
+          f"{registers.err:02x}, OVERFLOW_COUNT {registers.overflow_count}; ERR and OVERFLOW_COUNT {before[0]:02x} "
+          f"{before[1]} before the event and {after[0]:02x} {after[1]} after it")
+
+
 def main():
     parser = argparse.ArgumentParser()
-    parser.add_argument("--case", choices=("stall_over", "stall_long"), default="stall_over")
+    parser.add_argument("--case", choices=("stall_over", "stall_long", "stall_queued"), default="stall_over")
     parser.add_argument("--output")
     options = parser.parse_args()
     if options.case == "stall_long":
         write_long(options.output or os.path.join(LONG_CASE, "expect.hex"))
         return 0
+    if options.case == "stall_queued":
+        output = options.output or os.path.join(QUEUED_CASE, "expect.hex")
+        write_queued(output, os.path.join(os.path.dirname(output), "port.hex"))
+        return 0
     options.output = options.output or OUTPUT
     top, sink, _ = stall_over()
     count = sum(top_model.popcount(mask) for _, mask in top.counted)
--- a/model/top.py
+++ b/model/top.py
@@ -3,7 +3,7 @@
 # CONSTANTS
 SYNC_PATTERN = 0x1ACFFC1D
 IDENTIFIER = 0x52444301
-REVISION = 3
+REVISION = 4
 WINDOW_BITS = 15360      # each lane's own bits from the opening
 TIMER_CYCLES = 15488     # the wait ends this many cycles after the opening, for a lane that gives no bits
 LINE_BITS = 8192         # a mark within this of its lane's offset from the sector base is in line
@@ -347,8 +347,8 @@
         # OVERFLOW RULE AND REQUEST RULE
         # The overflow rule fires three bits before the overwrite, which covers the cycles from a request
         # to the lane's buffer read. A lane with no word left to request in the current sector is held to
-        # its queued sector's mark. An overrun lane is requested without waiting, because its count can lie
-        # any number of laps ahead of its read position.
+        # the mark of the first queued sector that holds it. An overrun lane is requested without waiting,
+        # because its count can lie any number of laps ahead of its read position.
         overflow_next = 0
         sector_next = [None] * 4
         eligible_next = [False] * 4
@@ -358,10 +358,13 @@
             eligible_next[lane] = bool(self.overrun >> lane & 1) or (count - position) & COUNT_MASK >= 64
             checked = self.open_lanes >> lane & 1
             sector = self.sector
-            if not checked and self.queue and self.queue[0][0] >> lane & 1:
-                position = self.queue[0][1][lane]
-                checked = 1
-                sector = self.queue[0][3]
+            if not checked:
+                for entry in self.queue:
+                    if entry[0] >> lane & 1:
+                        position = entry[1][lane]
+                        checked = 1
+                        sector = entry[3]
+                        break
             if checked and self.valid_delayed[lane] and crossing(count, position):
                 overflow_next |= 1 << lane
                 sector_next[lane] = sector
