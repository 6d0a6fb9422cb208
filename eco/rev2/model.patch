--- a/model/stall_case.py
+++ b/model/stall_case.py
@@ -151,15 +151,15 @@ def main():
     parser.add_argument("--output", default=OUTPUT)
     options = parser.parse_args()
     top, sink, _ = stall_over()
-    events = [mask for _, mask in top.overflows]
-    count = sum(top_model.popcount(mask) for mask in events)
+    count = sum(top_model.popcount(mask) for _, mask in top.counted)
     lines = [HEADER, f"{STREAM_START:08x}", f"{count:08x}", f"{top.registers.err:08x}"]
     lines += [f"{cycle:08x}" for cycle, _ in top.overflows]
     os.makedirs(os.path.dirname(options.output), exist_ok=True)
     with open(options.output, "w") as handle:
         handle.write("\n".join(lines) + "\n")
     print(f"stream from core cycle {STREAM_START}, stall from {sink.start} to {sink.end}, "
-          f"overflow events {top.overflows}, ERR {top.registers.err:02x}, OVERFLOW_COUNT {count}")
+          f"overflow events {top.overflows}, counted {top.counted}, ERR {top.registers.err:02x}, "
+          f"OVERFLOW_COUNT {count}")
     return 0
 
 
--- a/model/top.py
+++ b/model/top.py
@@ -3,7 +3,7 @@ from collections import deque
 # CONSTANTS
 SYNC_PATTERN = 0x1ACFFC1D
 IDENTIFIER = 0x52444301
-REVISION = 1
+REVISION = 2
 WINDOW_BITS = 15360
 BUFFER_BITS = 16384
 FIFO_WORDS = 16
@@ -142,27 +142,30 @@ class Registers:
         elif offset == 0x30:
             self.word_count = 0
 
-    def events(self, overflow, missing, sector_done, transfer):
+    def events(self, overflow, missing, sector_done, transfer, counted):
+        if counted & ~overflow & 0xF:
+            raise ValueError(f"counted overflow events {counted:x} outside the events {overflow:x}")
         self.err |= (overflow & 0xF) | (missing & 0xF) << 4
-        self.overflow_count = min(0xFFFF, self.overflow_count + popcount(overflow))
+        self.overflow_count = min(0xFFFF, self.overflow_count + popcount(counted))
         self.missing_count = min(0xFFFF, self.missing_count + popcount(missing))
         self.sector_count = min(0xFFFF, self.sector_count + sector_done)
         self.word_count = min(WORD_MASK, self.word_count + transfer)
 
-    def step(self, access=None, overflow=0, missing=0, sector_done=0, transfer=0):
+    def step(self, access=None, overflow=0, missing=0, sector_done=0, transfer=0, counted=0):
         """One clk cycle with the register bus's top access of the cycle, (write, offset, data) or None,
         and the events of the cycle. Returns the read data.
 
-        A write clears a counter and the events of its cycle are lost. A read of an alias returns the
-        count and restarts the counter at the events of its cycle."""
+        ERR takes every overflow event and OVERFLOW_COUNT only the counted ones. A write clears a counter
+        and the events of its cycle are lost. A read of an alias returns the count and restarts the counter
+        at the events of its cycle."""
         write, offset, data = access if access is not None else (0, None, 0)
         value = self.read(offset) if access is not None and not write else 0
         restart = {
-            "missing_count": popcount(missing & 0xF), "overflow_count": popcount(overflow & 0xF),
+            "missing_count": popcount(missing & 0xF), "overflow_count": popcount(counted & 0xF),
             "sector_count": sector_done & 1, "word_count": transfer & 1,
         }
         err = self.err
-        self.events(overflow, missing, sector_done, transfer)
+        self.events(overflow, missing, sector_done, transfer, counted)
         if access is None:
             return value
         if write and offset == 0x10:
@@ -226,6 +229,13 @@ class Top:
         self.overflow_event = 0
         self.sector_done = 0
 
+        # overflow count rule: sectors are numbered by their load, so the current one is loads and the
+        # queued one loads + 1
+        self.loads = 0
+        self.overflow_sector = [None] * 4
+        self.counted_sectors = set()
+        self.counted_event = 0
+
         # output FIFO and formatter port
         self.answer_valid = 0
         self.answer_data = [0] * 4
@@ -242,6 +252,8 @@ class Top:
         self.transfers = []
         self.sectors = []
         self.overflows = []
+        self.counted = []
+        self.overflow_sectors = []
         self.missing = []
         self.progress = 0
 
@@ -306,22 +318,32 @@ class Top:
         # to the lane's buffer read. A lane with no word left to request in the current sector is held to
         # its queued sector's mark.
         overflow_next = 0
+        sector_next = [None] * 4
         eligible_next = [False] * 4
         for lane in range(4):
             count = self.count[lane]
             position = self.read_position[lane]
             eligible_next[lane] = (count - position) & COUNT_MASK >= 64
             checked = self.open_lanes >> lane & 1
+            sector = self.loads
             if not checked and self.queue and self.queue[0][0] >> lane & 1:
                 position = self.queue[0][1][lane]
                 checked = 1
+                sector = self.loads + 1
             if checked and self.valid_delayed[lane] and (count - (position & ~31)) & COUNT_MASK == OVERFLOW_BITS:
                 overflow_next |= 1 << lane
+                sector_next[lane] = sector
 
         # REGISTER EVENTS
-        registers.events(self.overflow_event, self.missing_event, self.sector_done, self.transfer_event)
+        counted = self.count_overflow(cycle, load)
+        registers.events(self.overflow_event, self.missing_event, self.sector_done, self.transfer_event, counted)
         if self.overflow_event:
             self.overflows.append((cycle, self.overflow_event))
+            for lane in range(4):
+                if self.overflow_event >> lane & 1:
+                    self.overflow_sectors.append((cycle, lane, self.overflow_sector[lane]))
+        if counted:
+            self.counted.append((cycle, counted))
 
         # UPDATE: formatter port
         if not self.out_valid or ready:
@@ -362,6 +384,7 @@ class Top:
                     self.read_position[lane] = positions[lane]
                     self.mark_out[lane] = positions[lane] & (BUFFER_BITS - 1)
             self.mark_load = present
+            self.loads += 1
         else:
             self.loading = False
             self.mark_load = 0
@@ -385,6 +408,7 @@ class Top:
             self.request = 0
         self.eligible = eligible_next
         self.overflow_event = overflow_next
+        self.overflow_sector = sector_next
 
         # UPDATE: sector window and mark queue
         # A sector enters the queue in the cycle after its window closes.
@@ -443,6 +467,18 @@ class Top:
         self.cycle += 1
         return transfer
 
+    def count_overflow(self, cycle, load):
+        """The counted events of this cycle's overflow events: each lane's first in the sector that its rule
+        tested, whatever a register access does to the count."""
+        counted = 0
+        for lane in range(4):
+            if self.overflow_event >> lane & 1:
+                key = (lane, self.overflow_sector[lane])
+                if key not in self.counted_sectors:
+                    self.counted_sectors.add(key)
+                    counted |= 1 << lane
+        return counted
+
     def idle(self):
         return (not self.active and not self.queue and self.closed_entry is None and not self.fifo
                 and not self.out_valid and not self.skid_valid and self.answer_valid == 0
@@ -488,8 +524,9 @@ def expected_words(bit_streams_per_lane, sector_words=512, lane_en=0xF, sync_pat
     None for always ready. Cycle 0 is the first cycle after the core reset synchronizer releases.
 
     With detail set, the Top instance is returned as well: its transfers list gives (cycle, lane, data),
-    sectors lists every closed window, overflows and missing give (cycle, lane mask), and registers
-    holds the top registers after the run."""
+    sectors lists every closed window, overflows, counted and missing give (cycle, lane mask),
+    overflow_sectors gives (cycle, lane, sector) for each event with the sector numbered by its load, and
+    registers holds the top registers after the run."""
     top = run(bit_streams_per_lane, sector_words, lane_en, sync_pattern, fmt_ready)
     words = [(lane, data) for _, lane, data in top.transfers]
     if detail:
