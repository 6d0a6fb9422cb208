#!/usr/bin/env python3
import argparse
import os
import random
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT))

from model.viterbi import Viterbi, pr_level, signed  # noqa: E402
from model.deskew import DeskewBuffer, RESPONSE_CYCLES  # noqa: E402
from model import lane_regs as regs  # noqa: E402

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
KIT_MODELS = [
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]

UNITS = {
    "viterbi": ("rdc_viterbi", ["rdc_viterbi.v", "rdc_branch_metric.v", "rdc_acs.v", "rdc_survivor.v",
                                "rdc_clock_gate.v"], "tb_viterbi.cpp"),
    "deskew": ("rdc_deskew", ["rdc_deskew.v", "rdc_sram_256x32.v", "rdc_clock_gate.v"], "tb_deskew.cpp"),
    "lane_regs": ("rdc_lane_regs", ["rdc_lane_regs.v", "rdc_clock_gate.v"], "tb_lane_regs.cpp"),
    "lane": ("rdc_lane", ["rdc_lane.v"], "tb_lane.cpp"),
}

LANE_EQ_TAPS = 7   # rdc_lane's own default, which the lane test builds with
SHOWN_MISMATCHES = 5
JOBS = 4


class CheckFailed(Exception):
    pass


# BUILD AND RUN

def build(unit, rtl_dir, build_dir, parameters=None):
    top, sources, harness = UNITS[unit]
    parameters = parameters or {}
    tag = unit + "".join("_%s%s" % (name.lower(), value) for name, value in sorted(parameters.items()))
    work = build_dir / tag
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    simulator = os.environ.get("VERILATOR", "verilator").split()
    if shutil.which(simulator[0]) is None:
        raise CheckFailed("%s is not on PATH" % simulator[0])
    for model_file in KIT_MODELS:
        if not model_file.is_file():
            raise CheckFailed("kit model missing: %s" % model_file)
    command = simulator + ["--cc", "--exe", "--build", "-j", str(JOBS), "--top-module", top,
                           "-Mdir", str(work / "obj"), "-o", str(work / "sim"),
                           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
                           "+define+FUNCTIONAL"]
    for name, value in parameters.items():
        command += ["-G%s=%s" % (name, value)]
    eq_taps = parameters.get("EQ_TAPS", 9)
    command += ["-CFLAGS", "-DEQ_TAPS=%d" % eq_taps]
    command += [str(rtl_dir / source) for source in sources]
    if unit == "lane":
        command += ["-y", str(rtl_dir)]
    for model_file in KIT_MODELS:
        command += ["-v", str(model_file)]
    command.append(str(HERE / harness))
    log = work / "build.log"
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if status.returncode != 0:
        raise CheckFailed("build of %s failed, see %s" % (tag, log))
    return work


def simulate(work, lines):
    stimulus = work / "stimulus.txt"
    result = work / "result.txt"
    stimulus.write_text("\n".join(lines) + "\n")
    status = subprocess.run([str(work / "sim"), str(stimulus), str(result)], capture_output=True, text=True,
                            timeout=7200)
    if status.returncode != 0:
        raise CheckFailed("simulation failed: %s" % (status.stderr.strip() or status.returncode))
    rows = []
    for number, text in enumerate(result.read_text().splitlines()):
        try:
            rows.append([int(field, 16) for field in text.split()])
        except ValueError:
            raise CheckFailed("unreadable result line %d: %r" % (number + 1, text))
    if len(rows) != len(lines):
        raise CheckFailed("simulation wrote %d result lines for %d stimulus lines" % (len(rows), len(lines)))
    return rows


def report_mismatches(name, mismatches):
    for text in mismatches[:SHOWN_MISMATCHES]:
        print("  %s: %s" % (name, text))
    if len(mismatches) > SHOWN_MISMATCHES:
        print("  %s: %d more mismatches" % (name, len(mismatches) - SHOWN_MISMATCHES))
    if mismatches:
        raise CheckFailed("%d mismatches" % len(mismatches))


# VITERBI

def test_viterbi(args):
    rng = random.Random(args.seed)

    # level step, noise sigma in quarter LSB, strobe probability, symbols
    segments = [
        (80, 0.0, 0.90, 6000),
        (80, 24.0, 0.85, 24000),
        (80, 34.0, 0.70, 12000),
        (37, 9.0, 0.95, 8000),
        (200, 70.0, 1.00, 8000),
        (1023, 300.0, 0.80, 4000),
    ]

    model = Viterbi()
    lines = []
    expected = []
    strobes = []
    bits = []
    detected = []
    history = [0, 0, 0, 0]
    spread = 0
    for level, sigma, probability, symbols in segments:
        sent = 0
        gap = 0
        while sent < symbols:
            if gap > 0:
                gap -= 1
                valid = 0
            elif rng.random() < 0.002:
                gap = rng.randint(20, 200)
                valid = 0
            else:
                valid = 1 if rng.random() < probability else 0
            if valid:
                bit = rng.randint(0, 1)
                m = pr_level(history[-4:] + [bit])
                history.append(bit)
                bits.append(bit)
                sample = int(round(m * level + rng.gauss(0.0, sigma)))
                sample = max(-512, min(511, sample))
                sent += 1
            else:
                sample = rng.randint(-512, 511)
            outputs = model.outputs()
            expected.append((outputs["det_bit"], outputs["det_valid"]))
            if outputs["det_valid"]:
                detected.append(outputs["det_bit"])
            strobes.append(valid)
            lines.append("%x %x %x" % (sample & 0x3FF, valid, level))
            model.step(sample & 0x3FF, valid, level)
            differences = [signed(value - model.metrics_path[0], 12) for value in model.metrics_path]
            spread = max(spread, max(differences) - min(differences))
    for _ in range(8):
        outputs = model.outputs()
        expected.append((outputs["det_bit"], outputs["det_valid"]))
        strobes.append(0)
        lines.append("0 0 %x" % segments[-1][0])
        model.step(0, 0, segments[-1][0])

    # Model checks: noise-free symbols come out unchanged 31 symbols later, and the metric
    # spread leaves the modular compare its margin.
    first = segments[0][3]
    errors = sum(1 for index in range(40, first) if detected[index] != bits[index - 31])
    if errors:
        raise CheckFailed("model: %d errors on noise-free symbols" % errors)
    if spread >= 1024:
        raise CheckFailed("model: path metric spread %d leaves no margin" % spread)
    errors_all = sum(1 for index in range(31, len(detected)) if detected[index] != bits[index - 31])

    rows = simulate(build("viterbi", args.rtl, args.build), lines)
    mismatches = []
    for cycle, (row, want) in enumerate(zip(rows, expected)):
        if tuple(row) != want:
            mismatches.append("cycle %d: det_bit, det_valid RTL %s model %s" % (cycle, tuple(row), want))
    for cycle in range(len(rows)):
        strobe = strobes[cycle - 3] if cycle >= 3 else 0
        if rows[cycle][1] != strobe:
            mismatches.append("cycle %d: det_valid %d three cycles after strobe %d" % (cycle, rows[cycle][1], strobe))
    report_mismatches("viterbi", mismatches)
    symbols = sum(strobes)
    print("  viterbi: %d cycles, %d symbols, %d detected bits, bit errors %d (%.4f), metric spread %d"
          % (len(lines), symbols, len(detected), errors_all, errors_all / max(1, len(detected) - 31), spread))


# DESKEW BUFFER

def test_deskew(args):
    rng = random.Random(args.seed + 1)
    cycles = 200000
    model = DeskewBuffer()
    lines = []
    expected = []
    requests = []
    next_request = 3
    next_load = 500
    forced_request = None
    for cycle in range(cycles):
        det_valid = 1 if rng.random() < 0.9 else 0
        det_bit = rng.randint(0, 1)
        mark_load = 0
        mark_pos = rng.randint(0, 16383)
        if cycle == next_load:
            mark_load = 1
            next_load = cycle + rng.randint(300, 4000)
            forced_request = cycle + rng.choice((1, 2))
            if model.last_request is not None and forced_request - model.last_request < 2:
                forced_request = model.last_request + 2
        dsk_req = 0
        dsk_word = rng.randint(0, 511)
        if cycle == forced_request or (forced_request is None and cycle >= next_request):
            dsk_req = 1
            forced_request = None
            next_request = cycle + rng.choice((2, 2, 2, 3, 4, 7))
            if rng.random() < 0.3:
                target = ((model.bit_count >> 5) - rng.randint(0, 1)) % 512
                dsk_word = ((target * 32 - model.base) >> 5) % 512
        outputs = model.outputs()
        expected.append(outputs)
        requests.append(dsk_req)
        lines.append("%x %x %x %x %x %x" % (det_bit, det_valid, mark_pos, mark_load, dsk_req, dsk_word))
        model.step(det_bit, det_valid, mark_pos, mark_load, dsk_req, dsk_word)

    rows = simulate(build("deskew", args.rtl, args.build), lines)
    mismatches = []
    known_answers = 0
    answers = 0
    for cycle, (row, want) in enumerate(zip(rows, expected)):
        data, valid = row
        mask = ~want["dsk_unknown"] & 0xFFFFFFFF
        if valid != want["dsk_valid"] or (data & mask) != (want["dsk_data"] & mask):
            mismatches.append("cycle %d: dsk_data, dsk_valid RTL %08x %d model %08x %d (unknown %08x)"
                              % (cycle, data, valid, want["dsk_data"], want["dsk_valid"], want["dsk_unknown"]))
        if want["dsk_valid"]:
            answers += 1
            known_answers += 1 if want["dsk_unknown"] == 0 else 0
        strobe = requests[cycle - RESPONSE_CYCLES] if cycle >= RESPONSE_CYCLES else 0
        if valid != strobe:
            mismatches.append("cycle %d: dsk_valid %d five cycles after request %d" % (cycle, valid, strobe))
    report_mismatches("deskew", mismatches)
    if model.collisions < 100 or model.same_word_collisions < 5:
        raise CheckFailed("too few write and read collisions (%d, %d on the written word)"
                          % (model.collisions, model.same_word_collisions))
    if known_answers < 0.9 * answers:
        raise CheckFailed("only %d of %d answers fully written" % (known_answers, answers))
    print("  deskew: %d cycles, %d answers (%d fully written), %d writes, %d collisions (%d on the written word)"
          % (cycles, answers, known_answers, model.writes, model.collisions, model.same_word_collisions))


# LANE REGISTERS

STATUS_IDLE = {"gain_code": 0x800, "offset_code": 0x800, "phase_mu": 0, "phase_b": 0, "freq": 0}
PULSES = ("phase_clamp", "skip", "stuff", "slip_n", "slip_s", "det_valid")
OUTPUT_NAMES = ("rb_rdata", "rb_ack", "tr_en", "agc_en", "ofs_en", "xt_en_n", "xt_en_s", "tr_kp", "tr_ki",
                "agc_shift", "ofs_shift", "level", "xt_coef_n", "xt_coef_s", "gain_load", "gain_value",
                "offset_load", "offset_value")


def reset_table(eq_taps):
    """Reset values of the interface specification."""
    table = {
        regs.LANE_CTRL: 0x00000001, regs.TR_GAIN: 0x00000100, regs.LEVEL: 0x00000050,
        regs.LOOP_SHIFT: 0x00000605, regs.GAIN_CODE: 0x00000800, regs.OFFSET_CODE: 0x00000800,
    }
    table[regs.EQ_COEF + 4 * ((eq_taps - 1) // 2)] = 0x100
    return table


class RegisterBench:
    def __init__(self, eq_taps):
        self.eq_taps = eq_taps
        self.model = regs.LaneRegs(eq_taps=eq_taps)
        self.lines = []
        self.expected = []
        self.checks = []

    def cycle(self, request=None, status=None, **pulses):
        request = request or (0, 0, 0, 0)
        status = dict(STATUS_IDLE, **(status or {}))
        inputs = dict(status)
        for name in PULSES:
            inputs[name] = pulses.get(name, 0)
        self.expected.append(self.model.outputs())
        fields = [1, request[0], request[1], request[2], request[3], status["gain_code"], status["offset_code"],
                  status["phase_mu"], status["phase_b"], status["freq"]] + [inputs[name] for name in PULSES]
        self.lines.append(" ".join("%x" % value for value in fields))
        self.model.step(rb_req=request[0], rb_write=request[1], rb_addr=request[2], rb_wdata=request[3], **inputs)
        return len(self.lines) - 1

    def access(self, write, offset, data=0, expect=None, status=None, **pulses):
        """Issue one access, wait for its acknowledge and record what rb_rdata must show."""
        issued = self.cycle((1, write, offset, data), status, **pulses)
        for _ in range(3):
            self.cycle(status=status)
        acknowledged = issued + 3
        self.checks.append((acknowledged, "rb_ack", 1, "ack of access to %02x" % offset))
        if expect is not None:
            self.checks.append((acknowledged, "rb_rdata", expect, "read of %02x" % offset))
        return issued


def decode_row(row, eq_taps):
    values = dict(zip(OUTPUT_NAMES, row[:len(OUTPUT_NAMES)]))
    packed = 0
    for index, word in enumerate(row[len(OUTPUT_NAMES):]):
        packed |= word << (32 * index)
    values["eq_coef"] = packed & ((1 << (10 * eq_taps)) - 1)
    return values


def directed_register_sequence(bench, eq_taps):
    table = reset_table(eq_taps)

    # RESET VALUES
    for offset in range(0, 0x100, 4):
        bench.access(0, offset, expect=table.get(offset, 0))

    # WRITE TIMING
    # The new value shows at the outputs in the cycle of rb_ack and not before.
    issued = bench.access(1, regs.LEVEL, 0x123)
    bench.checks.append((issued + 2, "level", 0x050, "LEVEL before rb_ack"))
    bench.checks.append((issued + 3, "level", 0x123, "LEVEL in the rb_ack cycle"))
    issued = bench.access(1, regs.GAIN_CODE, 0xABC)
    bench.checks.append((issued + 2, "gain_load", 1, "gain_load in the cycle before rb_ack"))
    bench.checks.append((issued + 2, "gain_value", 0xABC, "gain_value with gain_load"))
    bench.checks.append((issued + 3, "gain_load", 0, "gain_load is a single pulse"))
    issued = bench.access(1, regs.OFFSET_CODE, 0x345)
    bench.checks.append((issued + 2, "offset_load", 1, "offset_load in the cycle before rb_ack"))
    bench.access(0, regs.GAIN_CODE, expect=0x7FF, status={"gain_code": 0x7FF})

    # STICKY STATUS
    # The write lands two cycles after it is issued. A set one cycle before is cleared, and a set
    # in the same cycle stays.
    bench.cycle(phase_clamp=1)
    bench.access(0, regs.LANE_STATUS, expect=1)
    bench.access(1, regs.LANE_STATUS, 0)
    bench.access(0, regs.LANE_STATUS, expect=1)
    bench.access(1, regs.LANE_STATUS, 1)
    bench.access(0, regs.LANE_STATUS, expect=0)
    bench.cycle((1, 1, regs.LANE_STATUS, 1))
    bench.cycle(phase_clamp=1)
    bench.cycle()
    bench.cycle()
    bench.access(0, regs.LANE_STATUS, expect=0)
    bench.cycle(phase_clamp=1)
    bench.cycle((1, 1, regs.LANE_STATUS, 1))
    bench.cycle()
    bench.cycle(phase_clamp=1)
    bench.cycle()
    bench.access(0, regs.LANE_STATUS, expect=1)

    # COUNTER CLEAR
    # Events in the cycle where the clearing write lands are lost, and those a cycle later count.
    for offset in (regs.TR_EVENTS, regs.XT_SLIPS, regs.DET_COUNT):
        for _ in range(5):
            bench.cycle(skip=1, stuff=1, slip_n=1, slip_s=1, det_valid=1)
        bench.cycle((1, 1, offset, 0))
        bench.cycle()
        bench.cycle(skip=1, stuff=1, slip_n=1, slip_s=1, det_valid=1)
        bench.cycle(skip=1, stuff=1, slip_n=1, slip_s=1, det_valid=1)
        bench.access(0, offset, expect=1 if offset == regs.DET_COUNT else 0x00010001)

    # SATURATION
    for _ in range(65540):
        bench.cycle(skip=1, stuff=1, slip_n=1, slip_s=1, det_valid=1)
    bench.access(0, regs.TR_EVENTS, expect=0xFFFFFFFF)
    bench.access(0, regs.XT_SLIPS, expect=0xFFFFFFFF)
    bench.access(0, regs.DET_COUNT, expect=65541)

    # READ-ONLY FIELDS
    for offset in (regs.PHASE, regs.FREQ):
        bench.access(1, offset, 0xFFFFFFFF)
    bench.access(0, regs.PHASE, expect=0x1ABCD, status={"phase_mu": 0xABCD, "phase_b": 1})
    bench.access(0, regs.FREQ, expect=0x8001, status={"freq": 0x8001})


def random_register_traffic(bench, rng, cycles):
    offsets = list(range(0, 0x38, 4)) + [regs.EQ_COEF + 4 * tap for tap in range(bench.eq_taps)]
    for _ in range(cycles):
        request = None
        if rng.random() < 0.4:
            offset = rng.choice(offsets) if rng.random() < 0.9 else rng.randrange(0, 0x100, 4)
            request = (1, rng.randint(0, 1), offset | rng.randint(0, 3), rng.getrandbits(32))
        status = {"gain_code": rng.getrandbits(12), "offset_code": rng.getrandbits(12),
                  "phase_mu": rng.getrandbits(16), "phase_b": rng.getrandbits(1), "freq": rng.getrandbits(16)}
        pulses = {name: 1 if rng.random() < 0.15 else 0 for name in PULSES}
        bench.cycle(request, status, **pulses)


def test_lane_regs(args, eq_taps):
    rng = random.Random(args.seed + 2 + eq_taps)
    bench = RegisterBench(eq_taps)
    directed_register_sequence(bench, eq_taps)
    random_register_traffic(bench, rng, 40000)
    for _ in range(4):
        bench.cycle()

    rows = simulate(build("lane_regs", args.rtl, args.build, {"EQ_TAPS": eq_taps}), bench.lines)
    decoded = [decode_row(row, eq_taps) for row in rows]
    mismatches = []
    for cycle, (got, want) in enumerate(zip(decoded, bench.expected)):
        for name, value in want.items():
            if got[name] != value:
                mismatches.append("cycle %d: %s RTL %x model %x" % (cycle, name, got[name], value))
    for cycle, name, value, what in bench.checks:
        if decoded[cycle][name] != value:
            mismatches.append("cycle %d: %s: %s is %x, expected %x" % (cycle, what, name, decoded[cycle][name], value))
    report_mismatches("lane_regs", mismatches)
    acks = sum(row["rb_ack"] for row in decoded)
    print("  lane_regs EQ_TAPS=%d: %d cycles, %d accesses, %d directed checks"
          % (eq_taps, len(rows), acks, len(bench.checks)))


def test_det_count_saturation(args):
    """DET_COUNT held at 2^32 - 1 after 2^32 + 6 strobes, then cleared by a write."""
    bench = RegisterBench(9)
    events = (1 << 32) + 6
    bench.lines.append("%x 0 0 0 0 800 800 0 0 0 0 0 0 0 0 1" % events)
    bench.access(0, regs.DET_COUNT, expect=0xFFFFFFFF)
    bench.access(1, regs.DET_COUNT, 0)
    bench.access(0, regs.DET_COUNT, expect=0)
    rows = simulate(build("lane_regs", args.rtl, args.build, {"EQ_TAPS": 9}), bench.lines)
    decoded = [decode_row(row, 9) for row in rows]
    mismatches = []
    for cycle, name, value, what in bench.checks:
        if decoded[cycle][name] != value:
            mismatches.append("line %d: %s: %s is %x, expected %x" % (cycle, what, name, decoded[cycle][name], value))
    report_mismatches("det_count", mismatches)
    print("  det_count: %d strobes, then read, clear and read" % events)


# LANE PORTS
# The whole lane, front end included, runs on a noisy PR(1,2,2,2,1) signal. The checks cover
# what the unit comparisons cannot see: the wiring of the units to the lane ports and the port
# latencies, with the deskew model fed from the detected bits seen at the lane port.

LANE_OUTPUTS = ("afe_gain", "afe_offset", "xtn_dec_out", "xtn_stb_out", "xts_dec_out", "xts_stb_out", "scan_out",
                "det_bit", "det_valid", "dsk_data", "dsk_valid", "rb_rdata", "rb_ack")


def test_lane(args):
    rng = random.Random(args.seed + 3)
    cycles = 60000
    table = reset_table(LANE_EQ_TAPS)
    lines = []
    inputs = []
    reads = {}
    gain_written = None
    history = [0, 0, 0, 0]
    next_access = 20
    next_request = 10
    next_load = 300
    level = 0x50
    config_reads = sorted(table) + [regs.LANE_STATUS, regs.XT_COEF_N, regs.XT_COEF_S]
    for cycle in range(cycles):
        bit = rng.randint(0, 1)
        m = pr_level(history[-4:] + [bit])
        history.append(bit)
        sample = max(-128, min(127, int(round(20 * m + rng.gauss(0.0, 3.0)))))
        mark_load = 0
        if cycle == next_load:
            mark_load = 1
            next_load = cycle + rng.randint(500, 5000)
        dsk_req = 0
        if cycle >= next_request:
            dsk_req = 1
            next_request = cycle + rng.choice((2, 2, 3, 5))
        request = (0, 0, 0, 0)
        if cycle >= next_access:
            next_access = cycle + rng.randint(3, 12)
            if config_reads:
                offset = config_reads.pop(0)
                request = (1, 0, offset, 0)
                reads[cycle] = (offset, table.get(offset, 0))
            elif cycle > 20000 and gain_written is None:
                gain_written = (cycle, rng.randint(0x100, 0xEFF))
                request = (1, 1, regs.GAIN_CODE, gain_written[1])
            elif rng.random() < 0.5:
                request = (1, 0, regs.DET_COUNT, 0)
                reads[cycle] = (regs.DET_COUNT, None)
            elif rng.random() < 0.5:
                level = rng.randint(0x48, 0x58)
                request = (1, 1, regs.LEVEL, level)
            else:
                request = (1, 0, regs.LEVEL, 0)
                reads[cycle] = (regs.LEVEL, level)
        fields = (sample & 0xFF, rng.getrandbits(4), rng.getrandbits(1), rng.getrandbits(4), rng.getrandbits(1),
                  rng.randint(0, 16383), mark_load, dsk_req, rng.randint(0, 511)) + request
        inputs.append(fields)
        lines.append(" ".join("%x" % value for value in fields))
    rows = simulate(build("lane", args.rtl, args.build), lines)
    outputs = [dict(zip(LANE_OUTPUTS, row)) for row in rows]

    mismatches = []
    detected = 0
    detected_before = []
    for cycle, out in enumerate(outputs):
        detected_before.append(detected)
        detected += out["det_valid"]
        if out["scan_out"] != 0:
            mismatches.append("cycle %d: scan_out %x" % (cycle, out["scan_out"]))
        if (out["xtn_dec_out"], out["xtn_stb_out"]) != (out["xts_dec_out"], out["xts_stb_out"]):
            mismatches.append("cycle %d: north and south link outputs differ" % cycle)
        request = inputs[cycle - 3][9] if cycle >= 3 else 0
        if out["rb_ack"] != request:
            mismatches.append("cycle %d: rb_ack %d three cycles after rb_req %d" % (cycle, out["rb_ack"], request))
        request = inputs[cycle - RESPONSE_CYCLES][7] if cycle >= RESPONSE_CYCLES else 0
        if out["dsk_valid"] != request:
            mismatches.append("cycle %d: dsk_valid %d five cycles after dsk_req %d" % (cycle, out["dsk_valid"], request))
        if gain_written is None or cycle < gain_written[0] + 4:
            if (out["afe_gain"], out["afe_offset"]) != (0x800, 0x800):
                mismatches.append("cycle %d: AFE codes %x %x before any code write" % (cycle, out["afe_gain"],
                                                                                     out["afe_offset"]))

    # REGISTER READS
    # DET_COUNT is read in the access cycle, two cycles after rb_req, and counts the det_valid
    # strobes of the cycles before it.
    for cycle, (offset, value) in sorted(reads.items()):
        if cycle + 3 >= len(outputs):
            continue
        if offset == regs.DET_COUNT:
            value = detected_before[cycle + 2]
        if outputs[cycle + 3]["rb_rdata"] != value:
            mismatches.append("cycle %d: read of %02x gave %x, expected %x"
                              % (cycle + 3, offset, outputs[cycle + 3]["rb_rdata"], value))
    if gain_written is not None:
        settled = outputs[gain_written[0] + 12]["afe_gain"]
        if settled != gain_written[1]:
            mismatches.append("afe_gain %x after writing GAIN_CODE %x" % (settled, gain_written[1]))

    # DESKEW THROUGH THE LANE
    model = DeskewBuffer()
    for cycle, out in enumerate(outputs):
        want = model.outputs()
        mask = ~want["dsk_unknown"] & 0xFFFFFFFF
        if want["dsk_valid"] and (out["dsk_data"] & mask) != (want["dsk_data"] & mask):
            mismatches.append("cycle %d: dsk_data RTL %08x model %08x" % (cycle, out["dsk_data"], want["dsk_data"]))
        fields = inputs[cycle]
        model.step(out["det_bit"], out["det_valid"], fields[5], fields[6], fields[7], fields[8])
    report_mismatches("lane", mismatches)
    if detected < cycles // 2:
        raise CheckFailed("only %d detected bits in %d cycles" % (detected, cycles))
    print("  lane: %d cycles, %d detected bits, %d register reads checked, %d deskew answers"
          % (cycles, detected, len(reads), sum(out["dsk_valid"] for out in outputs)))


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Compare the lane's back-end units with their models.")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder of the RTL under test")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "unit_lane", help="build folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs, at most 4")
    parser.add_argument("--long", action="store_true", help="add the DET_COUNT saturation run of 2^32 strobes")
    parser.add_argument("tests", nargs="*", help="tests to run (default: all)")
    args = parser.parse_args()
    args.rtl = args.rtl.resolve()
    args.build = args.build.resolve()
    args.build.mkdir(parents=True, exist_ok=True)
    global JOBS
    JOBS = max(1, min(4, args.jobs))

    tests = {
        "viterbi": test_viterbi,
        "deskew": test_deskew,
        "lane_regs_9": lambda arguments: test_lane_regs(arguments, 9),
        "lane_regs_7": lambda arguments: test_lane_regs(arguments, 7),
        "lane_regs_11": lambda arguments: test_lane_regs(arguments, 11),
        "lane": test_lane,
        "det_count": test_det_count_saturation,
    }
    chosen = args.tests or [name for name in tests if name != "det_count" or args.long]
    passed = 0
    failed = 0
    for name in chosen:
        if name not in tests:
            print("FAIL %s: no such test" % name)
            failed += 1
            continue
        try:
            tests[name](args)
        except (CheckFailed, subprocess.TimeoutExpired, ValueError) as error:
            print("FAIL %s: %s" % (name, error))
            failed += 1
            continue
        print("PASS %s" % name)
        passed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
