--- a/model/dsp.py
+++ b/model/dsp.py
@@ -11,18 +11,30 @@
 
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
+# still holds errors, because a lane that has just left the false point would be moved back onto it, and
+# only while the loop's frequency lies below HANGUP_FREQ, because a lane whose integrator has learned an
+# offset is pulling in, and its errors come from the phase lag of the pull-in, not from the false point. A
+# window with few errors puts the detector to rest until TR_EN is cleared, and so do the sixth move and the
+# end of the eighteenth window, which keep a lane beyond the specified crosstalk from being moved in its data.
+# While the detector watches the lane, the loop's integrator is held at INTEG_FLOOR or above: a symbol rate
+# above the sample rate is outside the design, and with crosstalk and noise the detector error of an unlocked
+# lane could otherwise hold the integrator on the wrong side for thousands of symbols. The floor lies a little
+# below 0, so that a lane at 0% keeps its excursions on both sides while it acquires.
 HANGUP_WINDOW = 128              # symbols away from level 0
 HANGUP_LOCKED = 16               # fewer errors in a window
-HANGUP_HIGH = 36                 # at least this many
-HANGUP_RUN = 3                   # windows in a row
-HANGUP_MOVES = 3
-HANGUP_WINDOWS = 12              # windows after TR_EN is set, after which the detector rests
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
@@ -175,6 +187,7 @@
         self.last_z = 0
         self.last_m = 0
         self.integ = 0
+        self.floor_holds = 0             # updates that met the integrator's floor, for the tests
         self.prop = 0
         self.w = 0
 
@@ -187,6 +200,7 @@
         self.hd_high = 0
         self.hd_moves = 0
         self.hd_windows = 0
+        self.hd_recent = 0
         self.rest = 0
         self.jump = 0
 
@@ -320,6 +334,9 @@
         if self.ted_valid:
             if cfg["tr_en"]:
                 integ = sat(self.integ + ((self.ted_e << 4) >> cfg["ki"]), 24)
+                if not self.rest and integ < INTEG_FLOOR:
+                    integ = INTEG_FLOOR
+                    self.floor_holds += 1
             prop = (self.ted_e << 4) >> cfg["kp"]
         w = sat((self.integ >> 8) + (self.prop if cfg["tr_en"] else 0), 16)
 
@@ -329,21 +346,28 @@
             error = self.sl_z - self.sl_m * self.sl_level
             hd_hit = int(abs(error) > (self.sl_level >> 2) + (self.sl_level >> 4))
             hd_count = int(self.sl_m != 0)
-        hd_symbols, hd_hits, hd_high = self.hd_symbols, self.hd_hits, self.hd_high
+        hd_symbols, hd_hits, hd_high, hd_recent = self.hd_symbols, self.hd_hits, self.hd_high, self.hd_recent
         hd_windows, hd_moves, rest, jump = self.hd_windows, self.hd_moves, self.rest, 0
         if not cfg["tr_en"]:
-            hd_symbols = hd_hits = hd_high = hd_windows = hd_moves = rest = 0
+            hd_symbols = hd_hits = hd_high = hd_recent = hd_windows = hd_moves = rest = 0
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
                 hd_windows = self.hd_windows + 1
                 rest = int(hd_hits < HANGUP_LOCKED or hd_moves == HANGUP_MOVES or hd_windows == HANGUP_WINDOWS)
                 hd_high = 0 if jump else hd_high
                 hd_hits = 0
+                hd_recent = 0
 
         # gain and offset loops
         a1_err, a1_m = self.a1_err, self.a1_m
@@ -435,7 +459,7 @@
         self.ted_e, self.last_z, self.last_m = ted_e, last_z, last_m
         self.integ, self.prop, self.w = integ, prop, w
         self.hd_hit, self.hd_count, self.hd_symbols, self.hd_hits = hd_hit, hd_count, hd_symbols, hd_hits
-        self.hd_high, self.hd_windows, self.hd_moves = hd_high, hd_windows, hd_moves
+        self.hd_high, self.hd_windows, self.hd_moves, self.hd_recent = hd_high, hd_windows, hd_moves, hd_recent
         self.rest, self.jump = rest, jump
         self.a1_err, self.a1_m = a1_err, a1_m
         self.a2_product, self.a2_err = a2_product, a2_err
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -165,6 +165,11 @@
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
@@ -197,6 +202,23 @@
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
 
 
@@ -570,6 +592,8 @@
 SWEEP_PREAMBLE = 4000
 RESET_SHIFTS = 0x605             # LOOP_SHIFT after reset
 CASE_SHIFTS = AGC_SHIFT | OFS_SHIFT << 8
+HALF_DRAWS = 500
+EDGE_DRAWS = 600
 LOCK_PHASE_SETS = [WORST_PHASES, (0.468, 0.526, 0.48, 0.52)] + PHASE_SETS[:2]
 
 
@@ -658,6 +682,26 @@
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
@@ -706,7 +750,7 @@
     parser.add_argument("names", nargs="*")
     parser.add_argument("--jobs", type=int, default=4)
     parser.add_argument("--sweep", metavar="CSV", help="run the envelope sweep into CSV instead of writing cases")
-    parser.add_argument("--grid", default="envelope", help="sweep grid: gains, envelope, corner, lock")
+    parser.add_argument("--grid", default="envelope", help="sweep grid: gains, envelope, corner, lock, half, edge")
     parser.add_argument("--seeds", type=int, nargs="+", default=[801, 802, 803, 804, 805])
     arguments = parser.parse_args()
     if arguments.sweep:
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
