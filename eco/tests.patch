--- a/tests/unit/lane/run.py
+++ b/tests/unit/lane/run.py
@@ -383,8 +383,154 @@
     bench.access(0, regs.FREQ, expect=0x8001, status={"freq": 0x8001})
 
 
+# READ-TO-CLEAR ALIASES
+# A read of an alias takes the count in the access stage, TAKE_CYCLE cycles after rb_req, and the counter restarts
+# there with that cycle's event. Each field is checked on its own: name, plain offset, alias, event input, shift.
+TAKE_CYCLE = 2
+ALIAS_FIELDS = (
+    ("XT_SLIPS north", regs.XT_SLIPS, regs.XT_SLIPS_RC, "slip_n", 0),
+    ("XT_SLIPS south", regs.XT_SLIPS, regs.XT_SLIPS_RC, "slip_s", 16),
+    ("TR_EVENTS skips", regs.TR_EVENTS, regs.TR_EVENTS_RC, "skip", 0),
+    ("TR_EVENTS stuffs", regs.TR_EVENTS, regs.TR_EVENTS_RC, "stuff", 16),
+    ("DET_COUNT", regs.DET_COUNT, regs.DET_COUNT_RC, "det_valid", 0),
+)
+ALIASES = (regs.XT_SLIPS_RC, regs.TR_EVENTS_RC, regs.DET_COUNT_RC)
+EVERY_EVENT = {"skip": 1, "stuff": 1, "slip_n": 1, "slip_s": 1, "det_valid": 1}
+
+
+def timed_accesses(bench, requests, events):
+    """Requests from their issue cycle on, one a cycle, with events[n] the pulses of cycle n after the first.
+
+    Returns the line of each request's rb_ack."""
+    length = max(len(requests) + 3, max(events, default=0) + 1)
+    first = None
+    for step in range(length):
+        request = requests[step] if step < len(requests) else None
+        line = bench.cycle(request, **events.get(step, {}))
+        first = line if first is None else first
+    return [first + index + 3 for index in range(len(requests))]
+
+
+def expect_read(bench, offset, value, what):
+    issued = bench.access(0, offset)
+    bench.checks.append((issued + 3, "rb_rdata", value, what))
+
+
+def directed_alias_sequence(bench):
+    for name, plain, alias, event, shift in ALIAS_FIELDS:
+        read_alias = (1, 0, alias, 0)
+        clear = (1, 1, plain, 0)
+        bench.access(1, plain, 0)
+
+        # A write to the alias is ignored
+        for _ in range(2):
+            bench.cycle(**{event: 1})
+        timed_accesses(bench, [(1, 1, alias, 0xFFFFFFFF)], {TAKE_CYCLE: {event: 1}})
+        expect_read(bench, plain, 3 << shift, "%s after a write to the alias" % name)
+        bench.access(1, plain, 0)
+
+        # Event in the taking cycle: kept as the restarted count
+        for _ in range(5):
+            bench.cycle(**{event: 1})
+        acks = timed_accesses(bench, [read_alias], {TAKE_CYCLE: {event: 1}})
+        bench.checks.append((acks[0], "rb_rdata", 5 << shift, "%s alias, event in the taking cycle" % name))
+        expect_read(bench, plain, 1 << shift, "%s after the alias, restarted with the taking cycle's event" % name)
+
+        # Event in the cycle before: in the value read
+        acks = timed_accesses(bench, [read_alias], {TAKE_CYCLE - 1: {event: 1}})
+        bench.checks.append((acks[0], "rb_rdata", 2 << shift, "%s alias, event in the cycle before" % name))
+        expect_read(bench, plain, 0, "%s after the alias, no event in the taking cycle" % name)
+
+        # Events around the taking cycle
+        acks = timed_accesses(bench, [read_alias], {step: {event: 1} for step in range(5)})
+        bench.checks.append((acks[0], "rb_rdata", 2 << shift, "%s alias, events in every cycle" % name))
+        expect_read(bench, plain, 3 << shift, "%s after the alias, events in every cycle" % name)
+
+        # Plain clearing write, then the alias in the next access cycle. The lane takes one access a cycle, so
+        # this is as close as a read and a write can meet: the write's event is lost and the alias keeps its own.
+        bench.access(1, plain, 0)
+        for _ in range(3):
+            bench.cycle(**{event: 1})
+        acks = timed_accesses(bench, [clear, read_alias], {TAKE_CYCLE: {event: 1}, TAKE_CYCLE + 1: {event: 1}})
+        bench.checks.append((acks[1], "rb_rdata", 0, "%s alias in the access cycle after a clearing write" % name))
+        expect_read(bench, plain, 1 << shift, "%s after a clearing write and the alias" % name)
+
+        # The alias, then the plain clearing write in the next access cycle
+        for _ in range(2):
+            bench.cycle(**{event: 1})
+        acks = timed_accesses(bench, [read_alias, clear], {TAKE_CYCLE: {event: 1}, TAKE_CYCLE + 1: {event: 1}})
+        bench.checks.append((acks[0], "rb_rdata", 3 << shift, "%s alias in the access cycle before a clearing write"
+                             % name))
+        expect_read(bench, plain, 0, "%s after the alias and a clearing write" % name)
+
+    # Both fields of a register restart together, each with its own event
+    for plain, alias, low, high in ((regs.XT_SLIPS, regs.XT_SLIPS_RC, "slip_n", "slip_s"),
+                                    (regs.TR_EVENTS, regs.TR_EVENTS_RC, "skip", "stuff")):
+        for _ in range(3):
+            bench.cycle(**{low: 1})
+        for _ in range(6):
+            bench.cycle(**{high: 1})
+        acks = timed_accesses(bench, [(1, 0, alias, 0)], {TAKE_CYCLE - 1: {high: 1}, TAKE_CYCLE: {low: 1}})
+        bench.checks.append((acks[0], "rb_rdata", 7 << 16 | 3, "alias %02x, both fields" % alias))
+        expect_read(bench, plain, 1, "%02x after the alias, low field restarted" % plain)
+        bench.access(1, plain, 0)
+
+    # SATURATION
+    # The alias reads the maximum and restarts with the taking cycle's event. DET_COUNT saturates only after
+    # 2^32 - 1 events, which the det_count run covers.
+    bench.access(1, regs.DET_COUNT, 0)
+    for _ in range(65540):
+        bench.cycle(**EVERY_EVENT)
+    acks = timed_accesses(bench, [(1, 0, regs.XT_SLIPS_RC, 0)], {TAKE_CYCLE: {"slip_n": 1}})
+    bench.checks.append((acks[0], "rb_rdata", 0xFFFFFFFF, "XT_SLIPS alias at saturation"))
+    expect_read(bench, regs.XT_SLIPS, 0x00000001, "XT_SLIPS after the alias at saturation")
+    acks = timed_accesses(bench, [(1, 0, regs.TR_EVENTS_RC, 0)], {TAKE_CYCLE: {"stuff": 1}})
+    bench.checks.append((acks[0], "rb_rdata", 0xFFFFFFFF, "TR_EVENTS alias at saturation"))
+    expect_read(bench, regs.TR_EVENTS, 0x00010000, "TR_EVENTS after the alias at saturation")
+    acks = timed_accesses(bench, [(1, 0, regs.DET_COUNT_RC, 0)], {TAKE_CYCLE - 1: {"det_valid": 1}})
+    bench.checks.append((acks[0], "rb_rdata", 65541, "DET_COUNT alias after 65,541 events"))
+    expect_read(bench, regs.DET_COUNT, 0, "DET_COUNT after the alias")
+
+
+def directed_free_offsets(bench, eq_taps):
+    """The alias offsets held nothing before, so reading them changes no other register or output."""
+    written = {regs.LANE_CTRL: 0x1F, regs.TR_GAIN: 0x0503, regs.LEVEL: 0x2C7, regs.LOOP_SHIFT: 0x0A09,
+               regs.XT_COEF_N: 0x81FF7E, regs.XT_COEF_S: 0x7F0181}
+    held = {"tr_en": 1, "agc_en": 1, "ofs_en": 1, "xt_en_n": 1, "xt_en_s": 1, "tr_kp": 3, "tr_ki": 5,
+            "agc_shift": 9, "ofs_shift": 0xA, "level": 0x2C7, "xt_coef_n": 0x81FF7E, "xt_coef_s": 0x7F0181,
+            "gain_load": 0, "offset_load": 0, "eq_coef": 0}
+    for tap in range(eq_taps):
+        written[regs.EQ_COEF + 4 * tap] = 0x3FF - 37 * tap
+        held["eq_coef"] |= (0x3FF - 37 * tap) << (10 * tap)
+    for offset, value in written.items():
+        bench.access(1, offset, value)
+    bench.access(1, regs.LANE_STATUS, 1)
+
+    counts = {regs.XT_SLIPS: 0x00050003, regs.TR_EVENTS: 0x00040002, regs.DET_COUNT: 6}
+    for offset in counts:
+        bench.access(1, offset, 0)
+    for step in range(6):
+        bench.cycle(slip_n=int(step < 3), slip_s=int(step < 5), skip=int(step < 2), stuff=int(step < 4), det_valid=1)
+
+    table = reset_table(eq_taps)
+    table.update(written)
+    table.update(counts)
+    plain_offsets = [offset for offset in range(0, 0x100, 4) if offset not in ALIASES]
+    for alias, plain in list(zip(ALIASES, counts)) + [(None, None)]:
+        for offset in plain_offsets:
+            expect_read(bench, offset, table.get(offset, 0), "%02x after the reads of the aliases before %s"
+                        % (offset, "%02x" % alias if alias else "the end"))
+        if alias is None:
+            break
+        issued = bench.access(0, alias, expect=counts[plain])
+        for cycle in range(issued, issued + 4):
+            for name, value in held.items():
+                bench.checks.append((cycle, name, value, "%s during a read of alias %02x" % (name, alias)))
+        table[plain] = 0
+
+
 def random_register_traffic(bench, rng, cycles):
-    offsets = list(range(0, 0x38, 4)) + [regs.EQ_COEF + 4 * tap for tap in range(bench.eq_taps)]
+    offsets = list(range(0, 0x38, 4)) + [regs.EQ_COEF + 4 * tap for tap in range(bench.eq_taps)] + list(ALIASES) * 3
     for _ in range(cycles):
         request = None
         if rng.random() < 0.4:
@@ -400,6 +546,8 @@
     rng = random.Random(args.seed + 2 + eq_taps)
     bench = RegisterBench(eq_taps)
     directed_register_sequence(bench, eq_taps)
+    directed_alias_sequence(bench)
+    directed_free_offsets(bench, eq_taps)
     random_register_traffic(bench, rng, 40000)
     for _ in range(4):
         bench.cycle()
@@ -407,13 +555,17 @@
     rows = simulate(build("lane_regs", args.rtl, args.build, {"EQ_TAPS": eq_taps}), bench.lines)
     decoded = [decode_row(row, eq_taps) for row in rows]
     mismatches = []
+    for cycle, name, value, what in bench.checks:
+        if decoded[cycle][name] != value:
+            mismatches.append("cycle %d: %s: %s is %x, expected %x" % (cycle, what, name, decoded[cycle][name], value))
+    differing = set()
     for cycle, (got, want) in enumerate(zip(decoded, bench.expected)):
         for name, value in want.items():
             if got[name] != value:
                 mismatches.append("cycle %d: %s RTL %x model %x" % (cycle, name, got[name], value))
-    for cycle, name, value, what in bench.checks:
-        if decoded[cycle][name] != value:
-            mismatches.append("cycle %d: %s: %s is %x, expected %x" % (cycle, what, name, decoded[cycle][name], value))
+                differing.add(name)
+    if differing:
+        print("  lane_regs: outputs that differ from the model: %s" % " ".join(sorted(differing)))
     report_mismatches("lane_regs", mismatches)
     acks = sum(row["rb_ack"] for row in decoded)
     print("  lane_regs EQ_TAPS=%d: %d cycles, %d accesses, %d directed checks"
@@ -421,11 +573,14 @@
 
 
 def test_det_count_saturation(args):
-    """DET_COUNT held at 2^32 - 1 after 2^32 + 6 strobes, then cleared by a write."""
+    """DET_COUNT held at 2^32 - 1 after 2^32 + 6 strobes, read through its alias, then cleared by a write."""
     bench = RegisterBench(9)
     events = (1 << 32) + 6
     bench.lines.append("%x 0 0 0 0 800 800 0 0 0 0 0 0 0 0 1" % events)
     bench.access(0, regs.DET_COUNT, expect=0xFFFFFFFF)
+    acks = timed_accesses(bench, [(1, 0, regs.DET_COUNT_RC, 0)], {TAKE_CYCLE: {"det_valid": 1}})
+    bench.checks.append((acks[0], "rb_rdata", 0xFFFFFFFF, "DET_COUNT alias at saturation"))
+    bench.access(0, regs.DET_COUNT, expect=1)
     bench.access(1, regs.DET_COUNT, 0)
     bench.access(0, regs.DET_COUNT, expect=0)
     rows = simulate(build("lane_regs", args.rtl, args.build, {"EQ_TAPS": 9}), bench.lines)
@@ -435,7 +590,7 @@
         if decoded[cycle][name] != value:
             mismatches.append("line %d: %s: %s is %x, expected %x" % (cycle, what, name, decoded[cycle][name], value))
     report_mismatches("det_count", mismatches)
-    print("  det_count: %d strobes, then read, clear and read" % events)
+    print("  det_count: %d strobes, then read, alias, read, clear and read" % events)
 
 
 # LANE PORTS
--- a/tests/unit/regbus/run.py
+++ b/tests/unit/regbus/run.py
@@ -0,0 +1,463 @@
+#!/usr/bin/env python3
+import argparse
+import os
+import random
+import shutil
+import subprocess
+import sys
+from pathlib import Path
+
+HERE = Path(__file__).resolve().parent
+ROOT = HERE.parents[2]
+sys.path.insert(0, str(ROOT))
+
+from model import top as model  # noqa: E402
+
+SHOWN_MISMATCHES = 5
+JOBS = 4
+OUTPUT_NAMES = ("bus_done", "bus_rdata", "rb_req", "rb_write", "rb_addr", "rb_wdata", "lane_en", "sector_words",
+                "sync_pattern")
+LANE_ANSWER = 4     # bus_req to the rb_ack of a lane that answers three cycles after rb_req
+LANE_DONE = 6       # bus_req to bus_done of a lane access
+FAST_FORWARD = 8    # cycles of a held line stepped one by one before the counts are advanced at once
+
+# TOP OFFSETS
+ID = 0x00
+ERR = 0x10
+MISSING_COUNT = 0x14
+OVERFLOW_COUNT = 0x18
+SECTOR_COUNT = 0x1C
+WORD_COUNT = 0x30
+REVISION = 0x34
+MISSING_COUNT_RC = 0x54
+OVERFLOW_COUNT_RC = 0x58
+SECTOR_COUNT_RC = 0x5C
+WORD_COUNT_RC = 0x70
+
+
+class CheckFailed(Exception):
+    pass
+
+
+# BUILD AND RUN
+
+def build(rtl_dir, build_dir):
+    work = build_dir / "regbus"
+    if work.exists():
+        shutil.rmtree(work)
+    work.mkdir(parents=True)
+    simulator = os.environ.get("VERILATOR", "verilator").split()
+    if shutil.which(simulator[0]) is None:
+        raise CheckFailed("%s is not on PATH" % simulator[0])
+    command = simulator + ["--cc", "--exe", "--build", "-j", str(JOBS), "--top-module", "rdc_regbus",
+                           "-Mdir", str(work / "obj"), "-o", str(work / "sim"), "-Wno-fatal", "-Wno-lint",
+                           "-Wno-style", str(rtl_dir / "rdc_regbus.v"), str(HERE / "tb_regbus.cpp")]
+    log = work / "build.log"
+    with open(log, "w") as handle:
+        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
+    if status.returncode != 0:
+        raise CheckFailed("build of regbus failed, see %s" % log)
+    return work
+
+
+def simulate(work, name, lines):
+    stimulus = work / ("%s.stimulus.txt" % name)
+    result = work / ("%s.result.txt" % name)
+    stimulus.write_text("\n".join(lines) + "\n")
+    status = subprocess.run([str(work / "sim"), str(stimulus), str(result)], capture_output=True, text=True,
+                            timeout=7200)
+    if status.returncode != 0:
+        raise CheckFailed("simulation failed: %s" % (status.stderr.strip() or status.returncode))
+    rows = []
+    for number, text in enumerate(result.read_text().splitlines()):
+        try:
+            rows.append(dict(zip(OUTPUT_NAMES, [int(field, 16) for field in text.split()])))
+        except ValueError:
+            raise CheckFailed("unreadable result line %d: %r" % (number + 1, text))
+    if len(rows) != len(lines):
+        raise CheckFailed("simulation wrote %d result lines for %d stimulus lines" % (len(rows), len(lines)))
+    return rows
+
+
+# REFERENCE
+# The bus side of rdc_regbus around the model's top registers: a top access is served in its own cycle and answered
+# in the next, and a lane access leaves on rb_req a cycle later and is answered a cycle after the lane's rb_ack.
+
+class RegisterBus:
+    def __init__(self):
+        self.registers = model.Registers()
+        self.bus_done = 0
+        self.bus_rdata = 0
+        self.rb_req = 0
+        self.rb_write = 0
+        self.rb_addr = 0
+        self.rb_wdata = 0
+        self.ack = 0
+        self.ack_rdata = [0] * 4
+        self.lane_busy = 0
+
+    def outputs(self):
+        registers = self.registers
+        return {"bus_done": self.bus_done, "bus_rdata": self.bus_rdata, "rb_req": self.rb_req,
+                "rb_write": self.rb_write, "rb_addr": self.rb_addr, "rb_wdata": self.rb_wdata,
+                "lane_en": registers.lane_en, "sector_words": registers.sector_words,
+                "sync_pattern": registers.sync_pattern}
+
+    def step(self, request, rb_ack, rb_rdata, overflow, missing, sector_done, transfer, skew):
+        """request is (write, lane, index, offset, data) with a word offset, or None."""
+        registers = self.registers
+        registers.skew = [(skew >> (14 * lane)) & 0x3FFF for lane in range(4)]
+        top = request is not None and not request[1]
+        access = (request[0], request[3] << 2, request[4]) if top else None
+        value = registers.step(access, overflow, missing, sector_done, transfer)
+        lane_value = 0
+        for lane in range(4):
+            if self.ack >> lane & 1:
+                lane_value |= self.ack_rdata[lane]
+        answered = self.lane_busy and self.ack != 0
+        self.bus_done = 1 if top or answered else 0
+        if top:
+            self.bus_rdata = 0 if request[0] else value
+        elif answered:
+            self.bus_rdata = lane_value
+
+        if request is not None and request[1]:
+            write, _, index, offset, data = request
+            self.rb_req = 1 << index
+            self.rb_write = write
+            self.rb_addr = offset << 2
+            self.rb_wdata = data
+            self.lane_busy = 1
+        else:
+            self.rb_req = 0
+            self.lane_busy = self.lane_busy and not self.ack
+        self.ack = rb_ack
+        self.ack_rdata = list(rb_rdata)
+
+
+class Bench:
+    def __init__(self, rng):
+        self.rng = rng
+        self.bus = RegisterBus()
+        self.lines = []
+        self.expected = []
+        self.checks = []
+        self.answers = {}
+        self.lane_free = 0
+        self.skew = 0
+
+    def cycles(self, count=1, request=None, overflow=0, missing=0, sector_done=0, transfer=0):
+        """Inputs held for count cycles. Returns the line, whose row shows the outputs of the first cycle."""
+        line = len(self.lines)
+        if request is not None and request[1]:
+            self.answers[len(self.lines) + LANE_ANSWER] = (request[2], self.rng.getrandbits(32))
+        answer = self.answers.pop(line, None)
+        if answer is not None and count != 1:
+            raise CheckFailed("a held line meets a lane answer")
+        rb_ack = 1 << answer[0] if answer else 0
+        rb_rdata = [self.rng.getrandbits(32) for _ in range(4)]
+        if answer:
+            rb_rdata[answer[0]] = answer[1]
+        write, lane, index, offset, data = request if request is not None else (0, 0, 0, 0, 0)
+        fields = [count, int(request is not None), write, lane, index, offset, data, rb_ack] + rb_rdata
+        fields += [overflow, missing, sector_done, transfer, self.skew]
+        self.lines.append(" ".join("%x" % value for value in fields))
+        self.expected.append(self.bus.outputs())
+        for step in range(count):
+            if step == FAST_FORWARD and request is None and not self.answers:
+                self.advance(count - step, overflow, missing, sector_done, transfer)
+                break
+            self.bus.step(request, rb_ack, rb_rdata, overflow, missing, sector_done, transfer, self.skew)
+        return line
+
+    def advance(self, count, overflow, missing, sector_done, transfer):
+        """count idle cycles with the same events, at once."""
+        registers = self.bus.registers
+        registers.err |= overflow | missing << 4
+        registers.missing_count = min(0xFFFF, registers.missing_count + count * model.popcount(missing))
+        registers.overflow_count = min(0xFFFF, registers.overflow_count + count * model.popcount(overflow))
+        registers.sector_count = min(0xFFFF, registers.sector_count + count * sector_done)
+        registers.word_count = min(model.WORD_MASK, registers.word_count + count * transfer)
+
+    def top(self, write, offset, data=0, expect=None, what=None, **events):
+        """A top access and its answer a cycle later; the check is on bus_rdata with bus_done."""
+        line = self.cycles(request=(write, 0, 0, offset >> 2, data), **events)
+        self.cycles()
+        if expect is not None:
+            self.checks.append((line + 1, "bus_done", 1, what or "done of %02x" % offset))
+            self.checks.append((line + 1, "bus_rdata", expect, what or "read of %02x" % offset))
+        return line
+
+    def lane(self, write, index, offset, data=0):
+        line = self.cycles(request=(write, 1, index, offset >> 2, data))
+        answer = self.answers[line + LANE_ANSWER][1]
+        for _ in range(LANE_DONE):
+            self.cycles()
+        self.checks.append((line + 1, "rb_req", 1 << index, "lane %d request for %02x" % (index, offset)))
+        self.checks.append((line + 1, "rb_addr", offset, "lane %d request for %02x" % (index, offset)))
+        self.checks.append((line + LANE_DONE, "bus_done", 1, "lane %d access to %02x done" % (index, offset)))
+        if not write:
+            self.checks.append((line + LANE_DONE, "bus_rdata", answer, "lane %d read of %02x" % (index, offset)))
+        return line
+
+
+def report_mismatches(name, mismatches):
+    for text in mismatches[:SHOWN_MISMATCHES]:
+        print("  %s: %s" % (name, text))
+    if len(mismatches) > SHOWN_MISMATCHES:
+        print("  %s: %d more mismatches" % (name, len(mismatches) - SHOWN_MISMATCHES))
+    if mismatches:
+        raise CheckFailed("%d mismatches" % len(mismatches))
+
+
+# DIRECTED
+# The value of an alias is taken in the cycle of the top access (bus_req), and the counter restarts there with the
+# events of that cycle. Each counter: name, plain offset, alias, event input, its value in the tests, events in it.
+COUNTERS = (
+    ("MISSING_COUNT", MISSING_COUNT, MISSING_COUNT_RC, "missing", 0xB, 3),
+    ("OVERFLOW_COUNT", OVERFLOW_COUNT, OVERFLOW_COUNT_RC, "overflow", 0xF, 4),
+    ("SECTOR_COUNT", SECTOR_COUNT, SECTOR_COUNT_RC, "sector_done", 1, 1),
+    ("WORD_COUNT", WORD_COUNT, WORD_COUNT_RC, "transfer", 1, 1),
+)
+
+
+def directed_identity(bench):
+    bench.top(0, ID, expect=model.IDENTIFIER, what="ID")
+    bench.top(0, REVISION, expect=1, what="REVISION")
+    bench.top(1, ID, 0xFFFFFFFF)
+    bench.top(1, REVISION, 0xFFFFFFFF)
+    bench.top(0, ID, expect=model.IDENTIFIER, what="ID after a write")
+    bench.top(0, REVISION, expect=1, what="REVISION after a write")
+
+
+def directed_counters(bench):
+    for name, plain, alias, event, value, added in COUNTERS:
+        pulse = {event: value}
+        bench.top(1, plain, 0)
+
+        # A write to the alias is ignored
+        bench.cycles(2, **pulse)
+        bench.top(1, alias, 0xFFFFFFFF, **pulse)
+        bench.top(0, plain, expect=3 * added, what="%s after a write to the alias" % name)
+        bench.top(1, plain, 0)
+
+        # Plain clearing write: the event of its cycle is lost
+        bench.cycles(5, **pulse)
+        bench.top(0, plain, expect=5 * added, what="%s after five cycles of events" % name)
+        bench.top(1, plain, 0, **pulse)
+        bench.top(0, plain, expect=0, what="%s after a write with an event in its cycle" % name)
+
+        # Event in the taking cycle: kept as the restarted count
+        bench.cycles(5, **pulse)
+        bench.top(0, alias, expect=5 * added, what="%s alias, event in the taking cycle" % name, **pulse)
+        bench.top(0, plain, expect=added, what="%s after the alias, restarted with the taking cycle's events" % name)
+
+        # Event in the cycle before: in the value read
+        bench.cycles(**pulse)
+        bench.top(0, alias, expect=2 * added, what="%s alias, event in the cycle before" % name)
+        bench.top(0, plain, expect=0, what="%s after the alias, no event in the taking cycle" % name)
+
+        # Alias and plain clearing write in adjacent cycles, both orders, with events in both. The bridge leaves
+        # at least three idle cycles between two accesses, so this is closer than the design ever serves them.
+        bench.cycles(3, **pulse)
+        line = bench.cycles(request=(0, 0, 0, alias >> 2, 0), **pulse)
+        bench.cycles(request=(1, 0, 0, plain >> 2, 0), **pulse)
+        bench.cycles()
+        bench.checks.append((line + 1, "bus_rdata", 3 * added, "%s alias in the cycle before a clearing write" % name))
+        bench.top(0, plain, expect=0, what="%s after the alias and a clearing write" % name)
+        bench.cycles(3, **pulse)
+        line = bench.cycles(request=(1, 0, 0, plain >> 2, 0), **pulse)
+        bench.cycles(request=(0, 0, 0, alias >> 2, 0), **pulse)
+        bench.cycles()
+        bench.checks.append((line + 2, "bus_rdata", 0, "%s alias in the cycle after a clearing write" % name))
+        bench.top(0, plain, expect=added, what="%s after a clearing write and the alias" % name)
+
+        # Saturation, with and without an event in the taking cycle. WORD_COUNT saturates only after 2^32 - 1
+        # words, which the long run covers.
+        if plain == WORD_COUNT:
+            continue
+        for kept in (1, 0):
+            bench.cycles(0x10000 // added + 2, **pulse)
+            bench.top(0, plain, expect=0xFFFF, what="%s saturated" % name)
+            events = pulse if kept else {}
+            bench.top(0, alias, expect=0xFFFF, what="%s alias at saturation" % name, **events)
+            bench.top(0, plain, expect=added * kept, what="%s after the alias at saturation" % name)
+
+
+def directed_word_carry(bench):
+    """WORD_COUNT is kept in halves with a registered carry, so the alias is read at each point of the carry."""
+    bench.top(1, WORD_COUNT, 0)
+
+    # Plain reads across the carry, one a cycle with a word in each
+    bench.cycles(0xFFFE, transfer=1)
+    for count in (0xFFFE, 0xFFFF, 0x10000, 0x10001):
+        line = bench.cycles(request=(0, 0, 0, WORD_COUNT >> 2, 0), transfer=1)
+        bench.checks.append((line + 1, "bus_rdata", count, "WORD_COUNT at %x" % count))
+    bench.cycles()
+
+    # The alias at 0xFFFF, with and without a word in the taking cycle
+    for kept in (1, 0):
+        bench.top(1, WORD_COUNT, 0)
+        bench.cycles(0xFFFF, transfer=1)
+        bench.top(0, WORD_COUNT_RC, expect=0xFFFF, what="WORD_COUNT alias at FFFF, word %d" % kept, transfer=kept)
+        bench.top(0, WORD_COUNT, expect=kept, what="WORD_COUNT after the alias at FFFF, word %d" % kept)
+
+    # The alias in the cycle after the carry, at 0x10000
+    for kept in (1, 0):
+        bench.top(1, WORD_COUNT, 0)
+        bench.cycles(0x10000, transfer=1)
+        bench.top(0, WORD_COUNT_RC, expect=0x10000, what="WORD_COUNT alias at 10000, word %d" % kept, transfer=kept)
+        bench.top(0, WORD_COUNT, expect=kept, what="WORD_COUNT after the alias at 10000, word %d" % kept)
+        bench.cycles(0x10001, transfer=1)
+        bench.top(0, WORD_COUNT, expect=0x10001 + kept, what="WORD_COUNT counting again after the alias at 10000")
+
+
+def directed_err(bench):
+    """ERR keeps its W1C rule: a bit set by hardware in the cycle of its clearing write stays set."""
+    bench.top(1, ERR, 0xFF)
+    bench.cycles(missing=0x5, overflow=0x3)
+    bench.top(0, ERR, expect=0x53, what="ERR after events")
+    bench.top(1, ERR, 0x13, overflow=0x1)
+    bench.top(0, ERR, expect=0x41, what="ERR after a write with a set in its cycle")
+    bench.top(0, MISSING_COUNT_RC)
+    bench.top(0, OVERFLOW_COUNT_RC)
+    bench.top(0, ERR, expect=0x41, what="ERR after alias reads")
+    bench.top(1, ERR, 0xFF)
+    bench.top(0, ERR, expect=0, what="ERR cleared")
+
+
+def directed_lane_offsets(bench):
+    """A lane access at an alias's word offset goes to the lane and takes no top counter."""
+    for name, plain, alias, event, value, added in COUNTERS:
+        bench.top(1, plain, 0)
+        bench.cycles(2, **{event: value})
+        for index in range(4):
+            bench.lane(0, index, alias)
+            bench.lane(1, index, alias, 0x5A5A0000 | alias)
+        bench.top(0, plain, expect=2 * added, what="%s after lane accesses at %02x" % (name, alias))
+        bench.top(1, plain, 0)
+    bench.lane(0, 3, REVISION)
+
+
+def random_traffic(bench, cycles):
+    rng = bench.rng
+    offsets = list(range(0, 0x80, 4)) + [REVISION] + [alias for _, _, alias, _, _, _ in COUNTERS] * 4
+    offsets += [plain for _, plain, _, _, _, _ in COUNTERS] * 2
+    for _ in range(cycles):
+        line = len(bench.lines)
+        request = None
+        if line >= bench.lane_free and not bench.answers and rng.random() < 0.4:
+            if rng.random() < 0.2:
+                request = (rng.randint(0, 1), 1, rng.randint(0, 3), rng.randrange(32), rng.getrandbits(32))
+                bench.lane_free = line + LANE_DONE
+            else:
+                write = 1 if rng.random() < 0.25 else 0
+                request = (write, 0, 0, rng.choice(offsets) >> 2, rng.getrandbits(32))
+        if rng.random() < 0.05:
+            bench.skew = rng.getrandbits(56)
+        bench.cycles(request=request, overflow=rng.getrandbits(4) if rng.random() < 0.2 else 0,
+                     missing=rng.getrandbits(4) if rng.random() < 0.1 else 0,
+                     sector_done=int(rng.random() < 0.1), transfer=int(rng.random() < 0.6))
+
+
+def long_word_saturation(bench):
+    bench.top(1, WORD_COUNT, 0)
+    bench.cycles((1 << 32) + 5, transfer=1)
+    bench.top(0, WORD_COUNT, expect=0xFFFFFFFF, what="WORD_COUNT saturated")
+    bench.top(0, WORD_COUNT_RC, expect=0xFFFFFFFF, what="WORD_COUNT alias at saturation", transfer=1)
+    bench.top(0, WORD_COUNT, expect=1, what="WORD_COUNT after the alias at saturation")
+
+
+# COMPARISON
+
+def compare(name, bench, rows):
+    mismatches = []
+    for line, output, value, what in bench.checks:
+        if rows[line][output] != value:
+            mismatches.append("line %d: %s: %s is %x, expected %x" % (line, what, output, rows[line][output], value))
+    differing = set()
+    for line, (got, want) in enumerate(zip(rows, bench.expected)):
+        for output in OUTPUT_NAMES:
+            if got[output] != want[output]:
+                mismatches.append("line %d: %s RTL %x model %x" % (line, output, got[output], want[output]))
+                differing.add(output)
+    if differing:
+        print("  %s: outputs that differ from the model: %s" % (name, " ".join(sorted(differing))))
+    return mismatches
+
+
+def run_bench(args, name, fill):
+    bench = Bench(random.Random(args.seed))
+    bench.cycles(2)
+    fill(bench)
+    bench.cycles(4)
+    rows = simulate(args.work, name, bench.lines)
+    report_mismatches(name, compare(name, bench, rows))
+    done = sum(row["bus_done"] for row in rows)
+    print("  %s: %d lines, %d accesses answered, %d directed checks" % (name, len(rows), done, len(bench.checks)))
+
+
+def test_registers(args):
+    def fill(bench):
+        directed_identity(bench)
+        directed_counters(bench)
+        directed_word_carry(bench)
+        directed_err(bench)
+        directed_lane_offsets(bench)
+        random_traffic(bench, 40000)
+    run_bench(args, "registers", fill)
+
+
+def test_word_saturation(args):
+    run_bench(args, "word_count", long_word_saturation)
+
+
+# MAIN
+
+def main():
+    parser = argparse.ArgumentParser(description="Compare the register bus master with the model's top registers.")
+    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder of the RTL under test")
+    parser.add_argument("--build", type=Path, default=ROOT / "build" / "unit_regbus", help="build folder")
+    parser.add_argument("--seed", type=int, default=1)
+    parser.add_argument("--jobs", type=int, default=4, help="compile jobs, at most 4")
+    parser.add_argument("--long", action="store_true", help="add the WORD_COUNT saturation run of 2^32 words")
+    parser.add_argument("tests", nargs="*", help="tests to run (default: all)")
+    args = parser.parse_args()
+    args.rtl = args.rtl.resolve()
+    args.build = args.build.resolve()
+    args.build.mkdir(parents=True, exist_ok=True)
+    global JOBS
+    JOBS = max(1, min(4, args.jobs))
+
+    tests = {
+        "registers": test_registers,
+        "word_count": test_word_saturation,
+    }
+    chosen = args.tests or [name for name in tests if name != "word_count" or args.long]
+    unknown = [name for name in chosen if name not in tests]
+    for name in unknown:
+        print("FAIL %s: no such test" % name)
+    try:
+        args.work = build(args.rtl, args.build)
+    except CheckFailed as error:
+        print("FAIL regbus: %s" % error)
+        return 1
+    passed = 0
+    failed = len(unknown)
+    for name in chosen:
+        if name in unknown:
+            continue
+        try:
+            tests[name](args)
+        except (CheckFailed, subprocess.TimeoutExpired, ValueError) as error:
+            print("FAIL %s: %s" % (name, error))
+            failed += 1
+            continue
+        print("PASS %s" % name)
+        passed += 1
+    print("%d passed, %d failed" % (passed, failed))
+    return 1 if failed else 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
--- a/tests/unit/regbus/tb_regbus.cpp
+++ b/tests/unit/regbus/tb_regbus.cpp
@@ -0,0 +1,98 @@
+#include <cstdio>
+#include <cstdlib>
+#include "Vrdc_regbus.h"
+
+// Each stimulus line starts with a repeat count, followed by bus_req, bus_write, bus_lane, bus_index, bus_offset,
+// bus_wdata, rb_ack, the four lanes' rb_rdata words, overflow, missing, sector_done, transfer and skew. The inputs
+// are held for that many cycles, and one result line is written with the outputs as they stand in the first of them.
+int main(int argc, char **argv) {
+    if (argc != 3) {
+        fprintf(stderr, "usage: %s STIMULUS RESULT\n", argv[0]);
+        return 2;
+    }
+    FILE *stimulus = fopen(argv[1], "r");
+    FILE *result = fopen(argv[2], "w");
+    if (!stimulus || !result) {
+        perror("open");
+        return 2;
+    }
+
+    Vrdc_regbus dut;
+    dut.clk = 0;
+    dut.bus_req = 0;
+    dut.bus_write = 0;
+    dut.bus_lane = 0;
+    dut.bus_index = 0;
+    dut.bus_offset = 0;
+    dut.bus_wdata = 0;
+    dut.rb_ack = 0;
+    for (int i = 0; i < 4; i++) {
+        dut.rb_rdata[i] = 0;
+    }
+    dut.overflow = 0;
+    dut.missing = 0;
+    dut.sector_done = 0;
+    dut.transfer = 0;
+    dut.skew = 0;
+
+    // RESET
+    dut.rst_n = 1;
+    dut.eval();
+    dut.rst_n = 0;
+    dut.eval();
+    for (int i = 0; i < 3; i++) {
+        dut.clk = 1;
+        dut.eval();
+        dut.clk = 0;
+        dut.eval();
+    }
+    dut.rst_n = 1;
+    dut.eval();
+
+    // CYCLES
+    unsigned long long repeat;
+    unsigned value[15];
+    unsigned long long skew;
+    long lines = 0;
+    while (fscanf(stimulus, "%llx", &repeat) == 1) {
+        for (int i = 0; i < 15; i++) {
+            if (fscanf(stimulus, "%x", &value[i]) != 1) {
+                fprintf(stderr, "short stimulus line %ld\n", lines + 1);
+                return 2;
+            }
+        }
+        if (fscanf(stimulus, "%llx", &skew) != 1) {
+            fprintf(stderr, "short stimulus line %ld\n", lines + 1);
+            return 2;
+        }
+        dut.bus_req = value[0];
+        dut.bus_write = value[1];
+        dut.bus_lane = value[2];
+        dut.bus_index = value[3];
+        dut.bus_offset = value[4];
+        dut.bus_wdata = value[5];
+        dut.rb_ack = value[6];
+        for (int i = 0; i < 4; i++) {
+            dut.rb_rdata[i] = value[7 + i];
+        }
+        dut.overflow = value[11];
+        dut.missing = value[12];
+        dut.sector_done = value[13];
+        dut.transfer = value[14];
+        dut.skew = skew;
+        dut.eval();
+        fprintf(result, "%x %x %x %x %x %x %x %x %x\n", dut.bus_done, dut.bus_rdata, dut.rb_req, dut.rb_write,
+                dut.rb_addr, dut.rb_wdata, dut.lane_en, dut.sector_words, dut.sync_pattern);
+        for (unsigned long long cycle = 0; cycle < repeat; cycle++) {
+            dut.clk = 1;
+            dut.eval();
+            dut.clk = 0;
+            dut.eval();
+        }
+        lines++;
+    }
+    fclose(stimulus);
+    fclose(result);
+    printf("lines %ld\n", lines);
+    return 0;
+}
