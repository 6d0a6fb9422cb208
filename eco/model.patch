--- a/model/lane_regs.py
+++ b/model/lane_regs.py
@@ -13,6 +13,9 @@
 XT_COEF_N = 0x30
 XT_COEF_S = 0x34
 EQ_COEF = 0x40
+XT_SLIPS_RC = 0x74
+TR_EVENTS_RC = 0x78
+DET_COUNT_RC = 0x7C
 
 SHIFT_FIELDS = 0x0F0F
 COUNT_16 = 0xFFFF
@@ -28,7 +31,8 @@
 # REGISTER BLOCK
 # An access passes the port registers, an access stage and the output registers, so rb_ack
 # follows rb_req by three cycles. Writes land at the end of the access stage, which is the
-# edge that raises rb_ack.
+# edge that raises rb_ack. A read of a counter's alias takes the value in the access stage
+# and restarts the counter there with that cycle's event.
 
 class LaneRegs:
     def __init__(self, eq_taps=7, tr_gain_reset=0x00000100, loop_shift_reset=0x00000605):
@@ -63,6 +67,10 @@
         request, write, address, _ = self.access
         return 1 if request and write and address == offset else 0
 
+    def read_strobe(self, offset):
+        request, write, address, _ = self.access
+        return 1 if request and not write and address == offset else 0
+
     def outputs(self):
         eq_packed = 0
         for tap, value in enumerate(self.eq_coef):
@@ -111,11 +119,11 @@
             return status["freq"] & 0xFFFF
         if offset == LANE_STATUS:
             return self.phase_clamp
-        if offset == XT_SLIPS:
+        if offset in (XT_SLIPS, XT_SLIPS_RC):
             return (self.slips_south << 16) | self.slips_north
-        if offset == TR_EVENTS:
+        if offset in (TR_EVENTS, TR_EVENTS_RC):
             return (self.stuffs << 16) | self.skips
-        if offset == DET_COUNT:
+        if offset in (DET_COUNT, DET_COUNT_RC):
             return self.det_count
         if offset == XT_COEF_N:
             return self.xt_coef_n
@@ -161,21 +169,31 @@
         self.phase_clamp = cleared | (phase_clamp & 1)
 
         # COUNTERS
-        # A write clears the register, and an event in the cycle of that write is lost.
+        # A write clears the register, and an event in the cycle of that write is lost. A read of
+        # the alias restarts the register at the event of its cycle, so no event is lost.
+        taken = self.read_strobe
         if strobe(XT_SLIPS):
             self.slips_north = 0
             self.slips_south = 0
+        elif taken(XT_SLIPS_RC):
+            self.slips_north = slip_n & 1
+            self.slips_south = slip_s & 1
         else:
             self.slips_north = count(self.slips_north, slip_n, COUNT_16)
             self.slips_south = count(self.slips_south, slip_s, COUNT_16)
         if strobe(TR_EVENTS):
             self.skips = 0
             self.stuffs = 0
+        elif taken(TR_EVENTS_RC):
+            self.skips = skip & 1
+            self.stuffs = stuff & 1
         else:
             self.skips = count(self.skips, skip, COUNT_16)
             self.stuffs = count(self.stuffs, stuff, COUNT_16)
         if strobe(DET_COUNT):
             self.det_count = 0
+        elif taken(DET_COUNT_RC):
+            self.det_count = det_valid & 1
         else:
             self.det_count = count(self.det_count, det_valid, COUNT_32)
 
--- a/model/top.py
+++ b/model/top.py
@@ -3,6 +3,7 @@
 # CONSTANTS
 SYNC_PATTERN = 0x1ACFFC1D
 IDENTIFIER = 0x52444301
+REVISION = 1
 WINDOW_BITS = 15360
 BUFFER_BITS = 16384
 FIFO_WORDS = 16
@@ -14,9 +15,18 @@
 REGISTER_NAMES = {
     0x00: "ID", 0x04: "CTRL", 0x08: "SECTOR_WORDS", 0x0C: "SYNC_PATTERN", 0x10: "ERR",
     0x14: "MISSING_COUNT", 0x18: "OVERFLOW_COUNT", 0x1C: "SECTOR_COUNT",
-    0x20: "SKEW_0", 0x24: "SKEW_1", 0x28: "SKEW_2", 0x2C: "SKEW_3", 0x30: "WORD_COUNT",
+    0x20: "SKEW_0", 0x24: "SKEW_1", 0x28: "SKEW_2", 0x2C: "SKEW_3", 0x30: "WORD_COUNT", 0x34: "REVISION",
+    0x54: "MISSING_COUNT_RC", 0x58: "OVERFLOW_COUNT_RC", 0x5C: "SECTOR_COUNT_RC", 0x70: "WORD_COUNT_RC",
 }
 
+# Read-to-clear aliases: counter, plain offset, alias offset
+COUNTER_ALIASES = (
+    ("missing_count", 0x14, 0x54),
+    ("overflow_count", 0x18, 0x58),
+    ("sector_count", 0x1C, 0x5C),
+    ("word_count", 0x30, 0x70),
+)
+
 
 def lowest(mask):
     for lane in range(4):
@@ -103,12 +113,15 @@
         self.skew = [0, 0, 0, 0]
 
     def read(self, offset):
+        """The value a read returns, without the restart that a read of an alias makes."""
         values = {
             0x00: IDENTIFIER, 0x04: self.lane_en, 0x08: self.sector_words, 0x0C: self.sync_pattern,
             0x10: self.err, 0x14: self.missing_count, 0x18: self.overflow_count, 0x1C: self.sector_count,
             0x20: self.skew[0], 0x24: self.skew[1], 0x28: self.skew[2], 0x2C: self.skew[3],
-            0x30: self.word_count,
+            0x30: self.word_count, 0x34: REVISION,
         }
+        for name, _, alias in COUNTER_ALIASES:
+            values[alias] = getattr(self, name)
         return values.get(offset, 0)
 
     def write(self, offset, data):
@@ -136,6 +149,32 @@
         self.sector_count = min(0xFFFF, self.sector_count + sector_done)
         self.word_count = min(WORD_MASK, self.word_count + transfer)
 
+    def step(self, access=None, overflow=0, missing=0, sector_done=0, transfer=0):
+        """One clk cycle with the register bus's top access of the cycle, (write, offset, data) or None,
+        and the events of the cycle. Returns the read data.
+
+        A write clears a counter and the events of its cycle are lost. A read of an alias returns the
+        count and restarts the counter at the events of its cycle."""
+        write, offset, data = access if access is not None else (0, None, 0)
+        value = self.read(offset) if access is not None and not write else 0
+        restart = {
+            "missing_count": popcount(missing & 0xF), "overflow_count": popcount(overflow & 0xF),
+            "sector_count": sector_done & 1, "word_count": transfer & 1,
+        }
+        err = self.err
+        self.events(overflow, missing, sector_done, transfer)
+        if access is None:
+            return value
+        if write and offset == 0x10:
+            self.err = (err & ~data & 0xFF) | (overflow & 0xF) | (missing & 0xF) << 4
+        elif write:
+            self.write(offset, data)
+        else:
+            for name, _, alias in COUNTER_ALIASES:
+                if offset == alias:
+                    setattr(self, name, restart[name])
+        return value
+
 
 # TOP LEVEL
 class Top:
