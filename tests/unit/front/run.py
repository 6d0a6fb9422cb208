#!/usr/bin/env python3
import argparse
import math
import os
import subprocess
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, ROOT)

from model import dsp  # noqa: E402

RTL_FILES = [
    "rdc_front.v",
    "rdc_phase.v",
    "rdc_interp.v",
    "rdc_interp_table.v",
    "rdc_equalizer.v",
    "rdc_slicer.v",
    "rdc_ted.v",
    "rdc_loop_filter.v",
    "rdc_afe_loops.v",
    "rdc_canceller.v",
]

OUTPUTS = [
    ("gain_code", 12), ("offset_code", 12), ("phase_mu", 16), ("phase_b", 1), ("freq", 16),
    ("phase_clamp", 1), ("skip", 1), ("stuff", 1), ("slip_n", 1), ("slip_s", 1),
    ("dec_out", 4), ("stb_out", 1), ("xt_sample", 10), ("xt_valid", 1),
]

LSB_PER_UNIT = 10.0              # 20 LSB per level step, and a level is half of y
LINK_REGISTERS = 3               # neighbor's slicer register, its edge register, our edge register
CODE_DELAY = 4                   # cycles from a code at our port to the sample it affects
NOISE = 1.5                      # LSB rms


# SIGNAL

def pr_track(samples, period, phase, seed, span=24):
    """Band-limited PR(1,2,2,2,1) waveform in units of y, and the level of each symbol.

    Symbol k lies at sample time (k - span) * period + phase.
    """
    rng = np.random.default_rng(seed)
    symbols = int(samples / period) + 2 * span + 16
    a = 2 * rng.integers(0, 2, symbols) - 1
    padded = np.concatenate([np.full(4, -1), a])
    y = padded[4:] + 2 * padded[3:-1] + 2 * padded[2:-2] + 2 * padded[1:-3] + padded[:-4]
    position = (np.arange(samples) - phase) / period + span
    nearest = np.floor(position).astype(int)
    index = nearest[:, None] + np.arange(-span + 1, span + 1)[None, :]
    distance = position[:, None] - index
    window = 0.5 + 0.5 * np.cos(np.pi * distance / span)
    wave = (y[index] * np.sinc(distance) * window).sum(axis=1)
    return wave, y // 2


def afe(analog, gain_code, offset_code, noise=0.0):
    value = analog * gain_code / 2048.0 - (offset_code - 2048) / 8.0 + noise
    return int(min(127, max(-128, round(value))))


def canceller_taps(coupling, shift):
    """Coefficients for a neighbor whose symbols lie shift symbols after ours."""
    return tuple(int(round(coupling * 80 * np.sinc(1 - j - shift))) for j in range(3))


# SCENARIOS

class Scenario:
    def __init__(self, name, cycles, own, north=None, south=None, config=None, events=(),
                 closed_loop=False, loads=(), expect=None):
        self.name = name
        self.cycles = cycles
        self.own = own                       # (period, phase, seed, gain, offset, xt_north, xt_south)
        self.north = north                   # (period, phase, seed) or None
        self.south = south
        self.config = config or {}
        self.events = dict(events)           # cycle: configuration change
        self.closed_loop = closed_loop
        self.loads = dict(loads)             # cycle: (gain_load, gain_value, offset_load, offset_value)
        self.expect = expect or (lambda stats: [])


def equalizer(taps, side_taps=()):
    """Centre tap at unity and the given taps on both sides of it."""
    coefficients = dsp.eq_reset_coefficients(taps)
    centre = (taps - 1) // 2
    for distance, value in enumerate(side_taps[:centre], start=1):
        coefficients[centre - distance] = value
        coefficients[centre + distance] = value
    return coefficients


def scenarios(eq_taps=9):
    extreme = [-512 if j % 2 else 511 for j in range(eq_taps)]
    xt_north = canceller_taps(0.05, 0.1)
    xt_south = canceller_taps(0.04, -0.1)
    return [
        Scenario(
            "wrap", 24000,
            own=(1.0, 0.0, 101, 1.0, 0.0, 0.06, 0.06),
            north=(1.0, 0.05, 102), south=(1.0, -0.05, 103),
            config={"xt_en_n": 1, "xt_en_s": 1, "xt_coef_n": canceller_taps(0.06, 0.05),
                    "xt_coef_s": canceller_taps(0.06, -0.05), "eq_coef": equalizer(eq_taps, (-12, 6, -3, 1))},
            events={12000: {"tr_en": 0}, 12600: {"tr_en": 1}, 16000: {"level": 84}, 16400: {"level": 80}},
            expect=lambda st: [("stuffs", st["stuff"] >= 20), ("wrap forward", st["wrap_forward"] >= 20),
                               ("no clamp", st["phase_clamp"] == 0),
                               ("no slip", st["slip_n"] == 0 and st["slip_s"] == 0)],
        ),
        Scenario(
            "xt", 24000,
            own=(1.005, 0.3, 201, 1.0, 0.0, 0.05, 0.04),
            north=(1.005, 0.4, 202), south=(1.005, 0.2, 203),
            config={"xt_en_n": 1, "xt_en_s": 1, "xt_coef_n": xt_north, "xt_coef_s": xt_south},
            expect=lambda st: [("skips", st["skip"] >= 50),
                               ("canceller lowers the error", st["xt_rms"] < 0.8 * st["z_rms"]),
                               ("frequency", abs(st["freq_end"] - 0.005 * 65536 / 1.005) < 12)],
        ),
        Scenario(
            "agc", 24000,
            own=(1.0025, 0.6, 301, 0.8, 4.0, 0.0, 0.0),
            north=(1.0025, 0.5, 302), south=(1.0025, 0.7, 303),
            config={"agc_en": 1, "ofs_en": 1},
            closed_loop=True,
            loads={100: (1, 1800, 1, 2100), 15000: (1, 2600, 0, 2048), 15001: (0, 2048, 1, 2030)},
            expect=lambda st: [("gain settles", abs(st["gain_end"] - 2560) < 0.02 * 2560),
                               ("offset settles", abs(st["offset_end"] - (2048 + 32 * 2560 / 2048)) < 8)],
        ),
        Scenario(
            "slip", 8000,
            own=(1.005, 0.3, 401, 1.0, 0.0, 0.05, 0.05),
            north=(1.002, 0.3, 402), south=(1.0, 0.3, 403),
            config={"xt_en_n": 1, "xt_en_s": 1, "xt_coef_n": (1, 4, -1), "xt_coef_s": (-2, 4, 1)},
            expect=lambda st: [("north slips", st["slip_n"] >= 3), ("south slips", st["slip_s"] >= 3)],
        ),
        Scenario(
            "clamp", 6000,
            own=(0.997, 0.5, 501, 1.0, 0.0, 0.0, 0.0),
            events={2000: {"eq_coef": extreme}, 2500: {"eq_coef": equalizer(eq_taps, (40, -20))},
                    3000: {"agc_en": 1, "ofs_en": 1, "agc_shift": 15, "ofs_shift": 14},
                    3500: {"kp": 15, "ki": 15},
                    4000: {"level": 1023},
                    4500: {"xt_en_n": 1, "xt_en_s": 1, "xt_coef_n": (-128, 127, -128), "xt_coef_s": (127, -128, 127)},
                    5000: {"level": 0, "kp": 0, "ki": 0, "agc_shift": 0, "ofs_shift": 0}},
            loads={3001: (1, 0, 1, 4095), 3800: (1, 4095, 1, 0), 5200: (1, 3000, 1, 1000)},
            expect=lambda st: [("clamps", st["phase_clamp"] >= 1), ("stuffs", st["stuff"] >= 1)],
        ),
    ]


def neighbor_lane(spec, samples):
    if spec is None:
        return None
    period, phase, seed = spec
    wave, _ = pr_track(samples, period, phase, seed)
    noise = np.random.default_rng(seed + 5000).normal(0, NOISE, samples)
    return {"wave": wave, "noise": noise, "model": dsp.Front(), "link": [(0, 0)] * LINK_REGISTERS}


def config_line(front):
    cfg = front.config
    fields = [cfg["tr_en"], cfg["agc_en"], cfg["ofs_en"], cfg["xt_en_n"], cfg["xt_en_s"], cfg["kp"], cfg["ki"],
              cfg["agc_shift"], cfg["ofs_shift"], cfg["level"],
              dsp.pack_coefficients(cfg["xt_coef_n"], 8), dsp.pack_coefficients(cfg["xt_coef_s"], 8)]
    fields += [value & 0x3FF for value in cfg["eq_coef"]]
    return "C " + " ".join(str(value) for value in fields)


def simulate(scenario, eq_taps=9):
    """Run the model of our lane and its two neighbors, and return the stimulus of our lane with its outputs."""
    samples = scenario.cycles
    period, phase, seed, gain, offset, coupling_n, coupling_s = scenario.own
    own_wave, _ = pr_track(samples, period, phase, seed)
    own_noise = np.random.default_rng(seed + 5000).normal(0, NOISE, samples)
    north = neighbor_lane(scenario.north, samples)
    south = neighbor_lane(scenario.south, samples)
    analog = own_wave * LSB_PER_UNIT * gain + offset
    if north is not None:
        analog = analog + coupling_n * LSB_PER_UNIT * north["wave"]
    if south is not None:
        analog = analog + coupling_s * LSB_PER_UNIT * south["wave"]

    front = dsp.Front(eq_taps, **scenario.config)
    lines = [config_line(front)]
    expected = []
    codes = [(2048, 2048)] * CODE_DELAY
    stats = {name: 0 for name, _ in OUTPUTS}
    stats["wrap_forward"] = 0
    z_errors, xt_errors, levels = [], [], []
    out = front.outputs()

    for cycle in range(samples):
        if cycle in scenario.events:
            front.configure(**scenario.events[cycle])
            lines.append(config_line(front))

        links = []
        for lane in (north, south):
            if lane is None:
                links.append((0, 0))
                continue
            links.append(lane["link"][0])
            value = afe(lane["wave"][cycle] * LSB_PER_UNIT, 2048, 2048, lane["noise"][cycle])
            lane_out = lane["model"].step(value)
            lane["link"] = lane["link"][1:] + [(lane_out["dec_out"], lane_out["stb_out"])]

        gain_code, offset_code = codes[0] if scenario.closed_loop else (2048, 2048)
        sample = afe(analog[cycle], gain_code, offset_code, own_noise[cycle])
        load = scenario.loads.get(cycle, (0, 2048, 0, 2048))
        (dec_n, stb_n), (dec_s, stb_s) = links
        lines.append("%d %d %d %d %d %d %d %d %d" % ((sample, dec_n, stb_n, dec_s, stb_s) + load))

        before = out
        out = front.step(sample, dec_n, stb_n, dec_s, stb_s, *load)
        codes = codes[1:] + [(out["gain_code"], out["offset_code"])]
        expected.append(tuple(out[name] & ((1 << bits) - 1) for name, bits in OUTPUTS))

        for name, bits in OUTPUTS:
            if bits == 1:
                stats[name] += out[name]
        if before["phase_b"] == 1 and out["phase_b"] == 0 and not out["skip"]:
            stats["wrap_forward"] += 1
        if out["stb_out"]:
            z_errors.append(front.sl_z - out["dec_out"] * front.config["level"])
            levels.append(out["dec_out"])
        if out["xt_valid"]:
            xt_errors.append(out["xt_sample"])

    # The canceller output of read strobe n belongs to the level of strobe n - 3.
    tail = slice(samples // 2, None)
    xt_aligned = [xt_errors[n] - levels[n - dsp.SAMPLE_DELAY] * front.config["level"]
                  for n in range(dsp.SAMPLE_DELAY, min(len(xt_errors), len(levels)))]
    stats["z_rms"] = float(np.sqrt(np.mean(np.square(z_errors[tail]))))
    stats["xt_rms"] = float(np.sqrt(np.mean(np.square(xt_aligned[tail]))))
    stats["freq_end"] = dsp.signed(expected[-1][4], 16)
    stats["gain_end"] = out["gain_code"]
    stats["offset_end"] = out["offset_code"]
    return lines, expected, stats


# SIMULATOR

def build(rtl_dir, build_dir, eq_taps, jobs):
    verilator = os.environ.get("VERILATOR", "verilator").split()
    obj = os.path.join(build_dir, "obj_eq%d" % eq_taps)
    command = verilator + [
        "--cc", "--exe", "--build", "-j", str(jobs), "--top-module", "rdc_front",
        "-GEQ_TAPS=%d" % eq_taps, "-Mdir", obj, "-o", "harness",
        os.path.join(HERE, "harness.cpp"),
    ] + [os.path.join(rtl_dir, name) for name in RTL_FILES]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit("build of the harness failed")
    return os.path.join(obj, "harness")


def run_harness(harness, eq_taps, lines, work):
    stimulus = work + ".stim"
    trace = work + ".trace"
    with open(stimulus, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    result = subprocess.run([harness, str(eq_taps), stimulus, trace], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit("harness failed on %s" % stimulus)
    with open(trace) as handle:
        return [tuple(int(field) for field in line.split()) for line in handle]


def compare(expected, actual, limit=10):
    mismatches = 0
    if len(actual) != len(expected):
        print("  trace has %d cycles, the model %d" % (len(actual), len(expected)))
        mismatches += 1
    for cycle, (want, got) in enumerate(zip(expected, actual)):
        if want == got:
            continue
        mismatches += 1
        if mismatches <= limit:
            names = [OUTPUTS[i][0] for i in range(len(OUTPUTS)) if want[i] != got[i]]
            details = ", ".join("%s model %d rtl %d" % (OUTPUTS[i][0], want[i], got[i])
                                for i in range(len(OUTPUTS)) if want[i] != got[i])
            print("  cycle %d: %s (%s)" % (cycle, " ".join(names), details))
    return mismatches


def command_compare(args):
    os.makedirs(args.build, exist_ok=True)
    harness = build(args.rtl, args.build, args.eq_taps, args.jobs)
    passed = failed = 0
    rows = []
    for scenario in scenarios(args.eq_taps):
        if args.scenario and scenario.name not in args.scenario:
            continue
        lines, expected, stats = simulate(scenario, args.eq_taps)
        actual = run_harness(harness, args.eq_taps, lines, os.path.join(args.build, scenario.name))
        print("%s: %d cycles" % (scenario.name, len(expected)))
        mismatches = compare(expected, actual)
        checks = scenario.expect(stats)
        for label, ok in checks:
            if not ok:
                print("  scenario check failed: %s" % label)
        good = mismatches == 0 and all(ok for _, ok in checks)
        passed += good
        failed += not good
        rows.append((scenario.name, len(expected), mismatches, stats))

    print()
    print("%-6s %7s %9s %7s %6s %6s %6s %7s %7s %7s %7s %7s %6s %6s" % (
        "case", "cycles", "mismatch", "symbols", "skip", "stuff", "clamp", "slip_n", "slip_s", "z_rms",
        "xt_rms", "freq", "gain", "offset"))
    for name, cycles, mismatches, st in rows:
        print("%-6s %7d %9d %7d %6d %6d %6d %7d %7d %7.1f %7.1f %7d %6d %6d" % (
            name, cycles, mismatches, st["stb_out"], st["skip"], st["stuff"], st["phase_clamp"], st["slip_n"],
            st["slip_s"], st["z_rms"], st["xt_rms"], st["freq_end"], st["gain_end"], st["offset_end"]))
    print()
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


# LOCK

def lock_symbol(errors, level, window=100, threshold=0.15):
    """First symbol after which every window of slicer errors stays below threshold * LEVEL rms."""
    power = np.convolve(np.square(np.asarray(errors, dtype=float)), np.ones(window) / window, mode="valid")
    bad = np.nonzero(np.sqrt(power) > threshold * level)[0]
    if len(bad) == 0:
        return 0
    if bad[-1] + window >= len(errors) - window:
        return None
    return int(bad[-1] + window)


def symbol_errors(decided, true_levels, start):
    """Errors after start, with decided[j] matched to true_levels[j - shift] for the best shift."""
    decided = np.asarray(decided)
    best = None
    for shift in range(-40, 200):
        low = max(start, shift)
        high = min(len(decided), len(true_levels) + shift)
        if high - low < 500:
            continue
        wrong = int(np.count_nonzero(decided[low:high] != true_levels[low - shift:high - shift]))
        if best is None or wrong < best[0]:
            best = (wrong, high - low)
    return best


def command_lock(args):
    level = dsp.DEFAULTS["level"]
    offsets = [0.0, 0.001, 0.002, 0.003, 0.004, 0.005]
    phases = [i / 8 for i in range(8)]
    results = []
    print("lock symbol by offset (rows) and starting phase in samples (columns)")
    print("offset  " + " ".join("%6.3f" % phase for phase in phases))
    for row_index, offset in enumerate(offsets):
        row = []
        for index, phase in enumerate(phases):
            seed = 7000 + 10 * row_index + index
            wave, true_levels = pr_track(args.samples, 1 + offset, phase, seed)
            noise = np.random.default_rng(seed + 1).normal(0, NOISE, args.samples)
            front = dsp.Front()
            errors, decided = [], []
            for cycle in range(args.samples):
                out = front.step(afe(wave[cycle] * LSB_PER_UNIT, 2048, 2048, noise[cycle]))
                if out["stb_out"]:
                    errors.append(front.sl_z - out["dec_out"] * level)
                    decided.append(out["dec_out"])
            locked = lock_symbol(errors, level)
            # The first symbols after reset come from an empty pipeline and are not counted.
            wrong = symbol_errors(decided, true_levels, max(locked, 100)) if locked is not None else None
            results.append((offset, phase, locked, wrong))
            row.append("%6s" % ("none" if locked is None else locked))
        print("%5.2f%%  " % (100 * offset) + " ".join(row))

    times = [locked for _, _, locked, _ in results if locked is not None]
    print()
    print("locked in %d of %d cases, median %d symbols, largest %s, within %d symbols: %d" % (
        len(times), len(results), int(np.median(times)) if times else -1, max(times) if times else "none",
        args.target, sum(t <= args.target for t in times)))
    failures = []
    for offset, phase, locked, wrong in results:
        case = "offset %.2f%% phase %.3f" % (100 * offset, phase)
        if locked is None:
            failures.append("%s: no lock" % case)
        elif locked > args.limit:
            failures.append("%s: lock at symbol %d, above %d" % (case, locked, args.limit))
        elif wrong is None or wrong[0] > 0:
            failures.append("%s: symbol errors after lock %s" % (case, wrong))
        elif locked > args.target:
            print("  %s: lock at symbol %d" % (case, locked))
    for failure in failures:
        print("FAIL: " + failure)
    print("%d passed, %d failed" % (len(results) - len(failures), len(failures)))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Front end: reference model against the RTL, and model lock.")
    parser.add_argument("mode", nargs="?", default="compare", choices=["compare", "lock"])
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit_front"))
    parser.add_argument("--eq-taps", type=int, default=9)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--scenario", action="append", help="run only this scenario (repeatable)")
    parser.add_argument("--samples", type=int, default=5000, help="lock: samples a case")
    parser.add_argument("--target", type=int, default=1500, help="lock: symbols aimed at, reported")
    parser.add_argument("--limit", type=int, default=2500, help="lock: symbols allowed")
    args = parser.parse_args()
    if args.mode == "lock":
        return command_lock(args)
    return command_compare(args)


if __name__ == "__main__":
    sys.exit(main())
