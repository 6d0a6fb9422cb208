#!/usr/bin/env python3
import argparse
import copy
import os
import random
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, ROOT)

from model import top as model  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
RTL_FILES = ["rdc_sync2.v", "rdc_reset_sync.v", "rdc_reset_copy.v", "rdc_afe_port.v", "rdc_sync_detect.v",
             "rdc_skew.v", "rdc_merge.v", "rdc_out_fifo.v", "rdc_fmt_port.v", "rdc_apb_slave.v", "rdc_bridge_core.v",
             "rdc_regbus.v", "rdc_top.v"]
IDLE_CYCLES = 400   # the streams start after the configuration writes
LANE_RESET_CYCLES = 1   # rdc_reset_copy register between the core reset synchronizer and each lane


# STREAMS
def mark_bits(pattern=model.SYNC_PATTERN):
    return [(pattern >> (31 - i)) & 1 for i in range(32)]


def lane_bits(rng, lead, sectors, sector_words, hidden=(), tail=256):
    """Random lead, then per sector a mark and its data. Returns the bits and each sector's words."""
    bits = [rng.randint(0, 1) for _ in range(lead)]
    words = []
    for sector in range(sectors):
        mark = mark_bits()
        if sector in hidden:
            mark[7] ^= 1
        bits += mark
        data = [rng.randint(0, 1) for _ in range(32 * sector_words)]
        words.append([sum(bit << i for i, bit in enumerate(data[32 * k:32 * k + 32]))
                      for k in range(sector_words)])
        bits += data
    bits += [rng.randint(0, 1) for _ in range(tail)]
    return bits, words


def per_cycle(rng, bits, skip=0.0, idle=IDLE_CYCLES):
    """Spread bits over cycles, leaving out det_valid in a fraction of cycles."""
    cycles = [None] * idle
    for bit in bits:
        while skip and rng.random() < skip:
            cycles.append(None)
        cycles.append(bit)
    return cycles


def expected_order(words, present_by_sector, sector_words):
    order = []
    for sector, present in enumerate(present_by_sector):
        for k in range(sector_words):
            for lane in range(4):
                if present >> lane & 1:
                    order.append((lane, words[lane][sector][k]))
    return order


# SIMULATION
def build(rtl_dir, build_dir):
    os.makedirs(build_dir, exist_ok=True)
    sources = [os.path.join(rtl_dir, name) for name in RTL_FILES]
    sources += [os.path.join(HERE, "lane_model.sv"), os.path.join(HERE, "tb_top.sv")]
    command = os.environ.get("VERILATOR", "verilator").split()
    command += ["--binary", "--timing", "-j", "4", "--top-module", "tb_top", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "-Mdir", os.path.join(build_dir, "obj"), "-o", "tb_top"] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        print(result.stderr[-4000:])
        raise SystemExit("build failed")
    return os.path.join(build_dir, "obj", "tb_top")


def simulate(binary, work, streams, ready=None, args=()):
    os.makedirs(work, exist_ok=True)

    # Streams are given in the top's cycles, as the model takes them. The lane model counts from its own reset,
    # which its reset copy register releases LANE_RESET_CYCLES after the top's registers, so its file starts later.
    for lane in range(4):
        if any(bit is not None for bit in streams[lane][:LANE_RESET_CYCLES]):
            raise SystemExit(f"lane {lane} has a bit before its reset is released")
        with open(os.path.join(work, f"lane{lane}.hex"), "w") as handle:
            for bit in streams[lane][LANE_RESET_CYCLES:]:
                handle.write("0\n" if bit is None else f"{2 + bit:x}\n")
    plusargs = [f"+stimulus={work}"]
    if ready is not None:
        with open(os.path.join(work, "ready.hex"), "w") as handle:
            handle.write("".join(f"{1 if value else 0}\n" for value in ready))
        plusargs.append(f"+ready_cycles={len(ready)}")
    result = subprocess.run([binary] + plusargs + list(args), capture_output=True, text=True, timeout=1800)
    with open(os.path.join(work, "sim.log"), "w") as handle:
        handle.write(result.stdout)
        handle.write(result.stderr)
    return result.stdout + result.stderr


def parse(log):
    transfers = []
    accesses = []
    summary = {}
    problems = []
    for line in log.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "XFER":
            transfers.append((int(fields[1]), int(fields[2]), int(fields[3], 16)))
        elif fields[0] == "APB":
            accesses.append(fields[1:])
        elif fields[0] == "CORE_RESET":
            accesses.append(["core_reset"])
        elif fields[0] == "BUS":
            accesses.append(["bus"] + fields[1:])
        elif fields[0] in ("AFE_ERRORS", "APB_RESET_ERRORS", "END"):
            summary[fields[0]] = int(fields[1])
        elif fields[0] == "WATCHDOG" or "%Error" in line or "Assertion failed" in line:
            problems.append(line)
    return transfers, accesses, summary, problems


# JUDGES
class Checker:
    def __init__(self, name):
        self.name = name
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)

    def report(self):
        status = "PASS" if not self.failures else "FAIL"
        print(f"{self.name}: {status}")
        for message in self.failures[:12]:
            print(f"  {message}")
        if len(self.failures) > 12:
            print(f"  ... {len(self.failures) - 12} more")
        return not self.failures


def compare_transfers(checker, simulated, expected):
    checker.expect(len(simulated) == len(expected),
                   f"{len(simulated)} words at the formatter port, model {len(expected)}")
    for index, (got, want) in enumerate(zip(simulated, expected)):
        if got != want:
            checker.failures.append(f"word {index}: RTL (cycle, lane, data) {got[0]} {got[1]} {got[2]:08x}, "
                                    f"model {want[0]} {want[1]} {want[2]:08x}")
            break


def compare_summary(checker, summary, problems):
    checker.expect("END" in summary, "simulation did not finish")
    checker.expect(summary.get("AFE_ERRORS", 1) == 0, f"AFE path errors: {summary.get('AFE_ERRORS')}")
    checker.expect(summary.get("APB_RESET_ERRORS", 1) == 0,
                   f"apb_ready or apb_rdata during APB reset: {summary.get('APB_RESET_ERRORS')}")
    for line in problems:
        checker.failures.append(line.strip())


class Shadow:
    """Expected register contents, from the model's top registers and plain lane registers."""

    def __init__(self, registers=None):
        self.registers = registers if registers is not None else model.Registers()
        self.lanes = [[0] * 32 for _ in range(4)]
        self.uncertain = {}
        self.before_reset = None

    def reset(self):
        self.before_reset = copy.deepcopy(self)
        self.registers = model.Registers()
        self.lanes = [[0] * 32 for _ in range(4)]
        self.uncertain = {}

    def value(self, address):
        target = model.decode(address)
        if target[0] == "top":
            return self.registers.read(target[1])
        return self.lanes[target[1]][target[2] >> 2]

    def apply(self, address, data):
        target = model.decode(address)
        if target[0] == "top":
            self.registers.write(target[1], data)
        else:
            self.lanes[target[1]][target[2] >> 2] = data

    def candidates(self, address):
        values = {self.value(address)}
        if address in self.uncertain:
            saved = copy.deepcopy(self.registers), copy.deepcopy(self.lanes)
            self.apply(address, self.uncertain[address])
            values.add(self.value(address))
            self.registers, self.lanes = saved
        return values


def bus_fields(address, write, data):
    return ("1" if write else "0", str(address >> 10 & 1), str(address >> 8 & 3), f"{address >> 2 & 31:02x}",
            f"{data:08x}")


def judge_transfers(checker, accesses):
    """Every register bus transfer belongs to one access, and every access that completed across the bridge made one."""
    pending = []
    optional = []
    for fields in accesses:
        kind = fields[0]
        if kind == "bus":
            pending.append(tuple(fields[1:]))
            continue
        if kind == "core_reset":
            continue
        address = int(fields[1], 16)
        write = fields[2] == "1"
        data = int(fields[3], 16)
        own = bus_fields(address, write, data)
        if kind == "abandoned":
            if model.decode(address) is not None:
                optional.append(own)
            continue
        if fields[4] == "timeout":
            continue
        error = fields[4] == "1"
        crossed = fields[4] == "0" and model.decode(address) is not None
        may_cross = crossed or (error and kind == "core_reset_hit")
        matched = 0
        for transfer in pending:
            if transfer in optional:
                optional.remove(transfer)
            elif transfer == own and may_cross and matched == 0:
                matched = 1
            else:
                checker.failures.append(f"register bus transfer {' '.join(transfer)} that no access made "
                                        f"(before {kind} {address:03x})")
        if crossed and not matched:
            checker.failures.append(f"{kind} {'write' if write else 'read'} {address:03x} made no register bus transfer")
        pending = []
        optional = []
    for transfer in pending:
        if transfer not in optional:
            checker.failures.append(f"register bus transfer {' '.join(transfer)} that no access made")


def judge_accesses(checker, accesses, shadow):
    judge_transfers(checker, accesses)
    for fields in accesses:
        kind = fields[0]
        if kind == "core_reset":
            shadow.reset()
            continue
        if kind == "bus":
            continue
        address = int(fields[1], 16)
        write = fields[2] == "1"
        data = int(fields[3], 16)
        label = f"{kind} {'write' if write else 'read'} {address:03x}"
        if kind == "abandoned":
            if model.decode(address) is not None and write:
                shadow.uncertain[address] = data
            continue
        if fields[4] == "timeout":
            checker.failures.append(f"{label}: no apb_ready")
            continue
        error = fields[4] == "1"
        rdata = int(fields[5], 16)
        target = model.decode(address)

        if kind == "during_core":
            checker.expect(error, f"{label}: completed without apb_slverr while the core was in reset")
            continue
        if target is None:
            checker.expect(error and rdata == 0, f"{label}: bad address gave slverr {int(error)} data {rdata:08x}")
            continue
        if error:
            allowed = kind in ("core_reset_hit", "first_after_core")
            checker.expect(allowed, f"{label}: unexpected apb_slverr")
            continue
        if write:
            checker.expect(rdata == 0, f"{label}: write returned {rdata:08x}")
            # a write that a core reset met took effect before the reset, which then cleared it
            if kind != "core_reset_hit":
                shadow.uncertain.pop(address, None)
                shadow.apply(address, data)
            continue
        values = shadow.candidates(address)
        if kind == "core_reset_hit" and shadow.before_reset is not None:
            values |= shadow.before_reset.candidates(address)
        checker.expect(rdata in values, f"{label}: read {rdata:08x}, expected one of "
                                        + ", ".join(f"{value:08x}" for value in sorted(values)))
        if kind != "core_reset_hit":
            shadow.before_reset = None
        if address in shadow.uncertain and rdata in values:
            shadow.apply(address, rdata)
            shadow.uncertain.pop(address, None)


# SCENARIOS
def data_scenario(name, binary, streams, sector_words=512, lane_en=0xF, ready=None, extra=(), known=None):
    """Run one stream set through the model and the RTL and compare them."""
    checker = Checker(name)
    words, top = model.expected_words(streams, sector_words, lane_en, fmt_ready=ready, detail=True)
    if known is not None:
        order = expected_order(known[0], known[1], sector_words)
        checker.expect(words == order, f"model words differ from the generated sector data "
                                       f"({len(words)} against {len(order)})")
    cycles = top.cycle + 64
    args = ["+scenario=data", f"+cycles={cycles}"]
    if sector_words != 512:
        args.append(f"+sector_words={sector_words}")
    if lane_en != 0xF:
        args.append(f"+lane_en={lane_en}")
    log = simulate(binary, os.path.join(BUILD, name), streams, ready, args + list(extra))
    transfers, accesses, summary, problems = parse(log)
    compare_summary(checker, summary, problems)
    compare_transfers(checker, transfers, top.transfers)
    shadow = Shadow(top.registers)
    judge_accesses(checker, accesses, shadow)
    return checker, top


def scenario_queue(binary):
    rng = random.Random(11)
    leads = [64, 5000, 9000, 15064]
    skips = [0.0, 0.002, 0.004, 0.0]
    streams, words = [], []
    for lane in range(4):
        bits, sector_words = lane_bits(rng, leads[lane], 3, 512)
        streams.append(per_cycle(rng, bits, skips[lane]))
        words.append(sector_words)
    # A formatter stall across the end of the first sector keeps it in the buffer after the next one closes.
    probe = model.Top(keep_data=False)
    while len(probe.sectors) < 2:
        probe.step([stream[probe.cycle] for stream in streams], True)
    stall_start = probe.sectors[1]["cycle"] - 500
    ready = [0 if stall_start <= cycle < stall_start + 900 else 1 for cycle in range(stall_start + 910)]
    checker, top = data_scenario("queue", binary, streams, ready=ready, known=(words, [0xF] * 3))
    lead_bits = (top.sectors[0]["positions"][3] - top.sectors[0]["positions"][0]) & 0x7FFF
    checker.expect(lead_bits == 15000, f"lane 3 lags {lead_bits} bits, not 15000")
    first_done = max(cycle for cycle, _, _ in top.transfers[:4 * 512])
    checker.expect(top.sectors[1]["cycle"] < first_done - 100, "no sector was queued behind another")
    checker.expect(top.registers.err == 0, f"ERR {top.registers.err:02x}")
    checker.expect(top.registers.sector_count == 3, f"{top.registers.sector_count} sectors read")
    print(f"  queue: windows closed at cycles {[sector['cycle'] for sector in top.sectors]}, "
          f"first sector's last word at {first_done}, {len(top.transfers)} words")
    return checker


def scenario_missing(binary):
    rng = random.Random(12)
    leads = [300, 64, 7000, 2000]
    streams, words = [], []
    for lane in range(4):
        bits, sector_words = lane_bits(rng, leads[lane], 3, 481, hidden=(1,) if lane == 2 else ())
        streams.append(per_cycle(rng, bits, 0.001 * lane))
        words.append(sector_words)
    checker, top = data_scenario("missing", binary, streams, sector_words=481,
                                 known=(words, [0xF, 0xB, 0xF]))
    checker.expect(top.registers.err == 0x40, f"ERR {top.registers.err:02x}, expected OFFSET of lane 2")
    checker.expect(top.registers.missing_count == 1, f"MISSING_COUNT {top.registers.missing_count}")
    return checker


def scenario_window(binary):
    """Lane 3 ends its mark 15,360 bits after lane 0 in the first sector, and one bit later in the second."""
    rng = random.Random(18)
    leads = [64, 3000, 9000, 64 + model.WINDOW_BITS]
    streams, words = [], []
    for lane in range(3):
        bits, sector_words = lane_bits(rng, leads[lane], 2, 481)
        streams.append(per_cycle(rng, bits))
        words.append(sector_words)
    first, first_words = lane_bits(rng, leads[3], 1, 481, tail=1)
    second, second_words = lane_bits(rng, 0, 1, 481)
    streams.append(per_cycle(rng, first + second))
    words.append(first_words + second_words)
    checker, top = data_scenario("window", binary, streams, sector_words=481)
    # The late mark opens a sector of its own, in which the other lanes are missing.
    order = expected_order(words, [0xF], 481)
    order += [(lane, words[lane][1][k]) for k in range(481) for lane in range(3)]
    order += [(3, words[3][1][k]) for k in range(481)]
    checker.expect([(lane, data) for _, lane, data in top.transfers] == order,
                   "model words differ from the generated sector data")
    checker.expect([sector["present"] for sector in top.sectors] == [0xF, 0x7, 0x8],
                   f"sectors {[hex(sector['present']) for sector in top.sectors]}")
    checker.expect(top.registers.err == 0xF0 and top.registers.missing_count == 4,
                   f"ERR {top.registers.err:02x}, MISSING_COUNT {top.registers.missing_count}")
    return checker


def scenario_lane_enable(binary):
    rng = random.Random(13)
    leads = [500, 64, 3000, 1200]
    streams, words = [], []
    for lane in range(4):
        bits, sector_words = lane_bits(rng, leads[lane], 2, 490)
        streams.append(per_cycle(rng, bits))
        words.append(sector_words)
    checker, top = data_scenario("lane_en", binary, streams, sector_words=490, lane_en=0xD,
                                 known=(words, [0xD, 0xD]))
    checker.expect(top.registers.err == 0, f"ERR {top.registers.err:02x}")
    return checker


def scenario_ready(binary):
    rng = random.Random(14)
    leads = [64, 4000, 1500, 12000]
    streams, words = [], []
    for lane in range(4):
        bits, sector_words = lane_bits(rng, leads[lane], 2, 500)
        streams.append(per_cycle(rng, bits, 0.003))
        words.append(sector_words)
    length = max(len(stream) for stream in streams) + 4000
    ready = []
    while len(ready) < length:
        if rng.random() < 0.02:
            ready += [0] * rng.randint(20, 300)
        else:
            ready += [1 if rng.random() < 0.6 else 0 for _ in range(rng.randint(1, 60))]
    checker, top = data_scenario("ready", binary, streams, sector_words=500, ready=ready,
                                 known=(words, [0xF, 0xF]))
    checker.expect(top.registers.err == 0, f"ERR {top.registers.err:02x}")
    return checker


def stall_streams(phase, lead_lane=3, lag_lane=0, sectors=2, sector_words=512):
    rng = random.Random(15)
    others = [lane for lane in range(4) if lane not in (lead_lane, lag_lane)]
    leads = {lead_lane: 64 + phase, lag_lane: 64 + phase + model.WINDOW_BITS,
             others[0]: 64 + phase + 5000, others[1]: 64 + phase + 10000}
    streams, words = [], []
    for lane in range(4):
        bits, sector = lane_bits(rng, leads[lane], sectors, sector_words, tail=2000)
        streams.append(per_cycle(rng, bits))
        words.append(sector)
    return streams, words


def overflows(top, streams, start, stall, stop):
    trial = copy.deepcopy(top)
    for cycle in range(start, stop):
        trial.step([stream[cycle] if cycle < len(stream) else None for stream in streams],
                   not start <= cycle < start + stall)
        if trial.overflows:
            return True
    return False


def longest_stall(top, streams, start, high=3000):
    low = 0
    while high - low > 1:
        middle = (low + high) // 2
        if overflows(top, streams, start, middle, start + middle + 150):
            high = middle
        else:
            low = middle
    return low


def worst_stall(streams, settle, span=32):
    """Longest stall tolerated at each start cycle over one merge round, from the model."""
    top = model.Top(keep_data=False)
    for cycle in range(settle):
        top.step([stream[cycle] for stream in streams], True)
    limits = []
    for start in range(settle, settle + span):
        limits.append((longest_stall(top, streams, start), start))
        top.step([stream[start] for stream in streams], True)
    return min(limits)


def flag_check(phase=0):
    """Around the limit, a stall that leaves no overflow flag must leave every word intact.

    Phase 0 puts every bit of the leading lane's oldest word into the word read, so a late flag shows."""
    checker = Checker("stall_flags")
    streams, words = stall_streams(phase)
    settle = IDLE_CYCLES + 64 + phase + model.WINDOW_BITS + 3000
    limit, start = worst_stall(streams, settle)
    order = expected_order(words, [0xF, 0xF], 512)
    base = model.Top()
    for cycle in range(start):
        base.step([stream[cycle] for stream in streams], True)
    length = max(len(stream) for stream in streams)
    flagged_intact = 0
    for stall in range(limit - 2, limit + 12):
        top = copy.deepcopy(base)
        for cycle in range(start, length + 400):
            top.step([stream[cycle] if cycle < len(stream) else None for stream in streams],
                     not start <= cycle < start + stall)
        intact = [(lane, data) for _, lane, data in top.transfers] == order
        checker.expect(intact or top.overflows, f"{stall}-cycle stall corrupted a word without an overflow flag")
        flagged_intact += 1 if intact and top.overflows else 0
    print(f"  stall flags: phase {phase}, limit {limit} from cycle {start}; {flagged_intact} of 14 stall lengths "
          f"flagged an overflow with every word intact")
    return checker


def scenario_stall(binary):
    streams, words = stall_streams(31)
    settle = IDLE_CYCLES + 64 + 31 + model.WINDOW_BITS + 3000
    limit, start = worst_stall(streams, settle)
    print(f"  stall: longest tolerated stall {limit} cycles from cycle {start} (leading lane 3, phase 31)")
    results = [flag_check()]
    for stall, overflow in ((limit, False), (limit + 1, True)):
        ready = [0 if start <= cycle < start + stall else 1 for cycle in range(start + stall + 10)]
        checker, top = data_scenario(f"stall_{stall}", binary, streams, ready=ready)
        checker.expect(bool(top.overflows) == overflow,
                       f"model overflow {bool(top.overflows)} with a {stall}-cycle stall")
        expected_err = 0x8 if overflow else 0
        checker.expect(top.registers.err == expected_err, f"ERR {top.registers.err:02x}")
        if not overflow:
            order = expected_order(words, [0xF, 0xF], 512)
            checker.expect([(lane, data) for _, lane, data in top.transfers] == order,
                           "words differ from the sector data below the stall limit")
        results.append(checker)
    return results


def scenario_boundary(binary):
    """A stall while the leading lane waits on its queued sector, with every word of the old one asked for."""
    streams, _ = stall_streams(0, lead_lane=0, lag_lane=3)
    stall = 1400
    probe = model.Top(keep_data=False)
    while len(probe.sectors) < 2:
        probe.step([stream[probe.cycle] for stream in streams], True)
    close = probe.sectors[1]["cycle"]
    base = model.Top(keep_data=False)
    for cycle in range(close - 400):
        base.step([stream[cycle] for stream in streams], True)
    start = None
    for candidate in range(close - 400, close, 8):
        trial = copy.deepcopy(base)
        held = False
        for cycle in range(candidate, candidate + stall):
            trial.step([stream[cycle] for stream in streams], not cycle >= candidate)
            held = held or (trial.active and not trial.open_lanes & 1 and bool(trial.queue)
                            and trial.queue[0][0] & 1 == 1)
        if held:
            start = candidate
            break
        for cycle in range(candidate, candidate + 8):
            base.step([stream[cycle] for stream in streams], True)
    checker = Checker("boundary")
    if start is None:
        checker.failures.append("no stall start leaves the leading lane waiting on its queued sector")
        return checker
    ready = [0 if start <= cycle < start + stall else 1 for cycle in range(start + stall + 10)]
    checker, top = data_scenario("boundary", binary, streams, ready=ready)
    print(f"  boundary: stall of {stall} cycles from cycle {start}, overflow events {top.overflows[:2]}")
    checker.expect(top.registers.err == 0x1, f"ERR {top.registers.err:02x}, expected OVERFLOW of lane 0")
    return checker


def scenario_deep_queue(binary):
    """A stall long enough for two more sectors to close behind the one being read, after an overflow."""
    rng = random.Random(17)
    leads = [64, 400, 900, 1500]
    streams = []
    for lane in range(4):
        bits, _ = lane_bits(rng, leads[lane], 4, 481)
        streams.append(per_cycle(rng, bits))
    ready = [0 if 2500 <= cycle < 2500 + 31000 else 1 for cycle in range(2500 + 31000 + 10)]
    checker, top = data_scenario("deep_queue", binary, streams, sector_words=481, ready=ready)
    waiting = [sector for sector in top.sectors if sector["queued"]]
    checker.expect(len(waiting) == 4 and top.registers.sector_count == 4,
                   f"{len(waiting)} sectors queued, {top.registers.sector_count} read")
    checker.expect(top.registers.err & 0xF == 0xF, f"ERR {top.registers.err:02x}, expected OVERFLOW of every lane")
    print(f"  deep_queue: windows closed at {[sector['cycle'] for sector in top.sectors]}, "
          f"OVERFLOW_COUNT {top.registers.overflow_count}")
    return checker


def scenario_apb_reset(binary):
    rng = random.Random(16)
    leads = [64, 800, 2400, 1600]
    streams, words = [], []
    for lane in range(4):
        bits, sector_words = lane_bits(rng, leads[lane], 2, 481)
        streams.append(per_cycle(rng, bits, 0.002))
        words.append(sector_words)
    checker, top = data_scenario("apb_reset", binary, streams, sector_words=481,
                                 extra=["+apb_reset_at=5000"], known=(words, [0xF, 0xF]))
    return checker


def scenario_bridge(binary):
    checker = Checker("bridge")
    log = simulate(binary, os.path.join(BUILD, "bridge"), [[], [], [], []], None, ["+scenario=bridge"])
    transfers, accesses, summary, problems = parse(log)
    compare_summary(checker, summary, problems)
    checker.expect(not transfers, "words at the formatter port without any stream")
    judge_accesses(checker, accesses, Shadow())
    kinds = {}
    for fields in accesses:
        if fields[0] not in ("core_reset", "bus") and len(fields) > 4:
            outcome = "timeout" if fields[4] == "timeout" else ("slverr" if fields[4] == "1" else "data")
            kinds.setdefault(fields[0], {}).setdefault(outcome, 0)
            kinds[fields[0]][outcome] += 1
    print(f"  bridge outcomes: {kinds}")
    checker.expect(kinds.get("first_after_apb", {}).get("data", 0) == 40,
                   "an access in the first cycle after an APB reset did not return its data")
    return checker


SCENARIOS = {
    "queue": scenario_queue,
    "missing": scenario_missing,
    "window": scenario_window,
    "lane_en": scenario_lane_enable,
    "ready": scenario_ready,
    "stall": scenario_stall,
    "boundary": scenario_boundary,
    "deep_queue": scenario_deep_queue,
    "apb_reset": scenario_apb_reset,
    "bridge": scenario_bridge,
}


def main():
    global BUILD
    parser = argparse.ArgumentParser()
    parser.add_argument("scenarios", nargs="*", default=list(SCENARIOS))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit_top"))
    options = parser.parse_args()
    BUILD = options.build
    binary = build(options.rtl, BUILD)
    passed = True
    for name in options.scenarios:
        results = SCENARIOS[name](binary)
        for checker in results if isinstance(results, list) else [results]:
            passed = checker.report() and passed
    print("UNIT TOP PASS" if passed else "UNIT TOP FAIL")
    return 0 if passed else 1


BUILD = None

if __name__ == "__main__":
    sys.exit(main())
