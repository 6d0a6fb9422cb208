#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

import run

LIMIT = 14                       # cycles, sample input register to phase register
CYCLES = 2600
SETTLE = 1600                    # cycles before the first disturbance
DISTURBANCE = 60                 # LSB added to or taken from one sample
HORIZON = 40                     # cycles watched after each disturbance


def phase_of(line):
    return line[2], line[3]      # phase_mu, phase_b


def main():
    parser = argparse.ArgumentParser(description="Timing loop latency of the RTL, measured by simulation.")
    parser.add_argument("--rtl", default=os.path.join(run.ROOT, "rtl"))
    parser.add_argument("--build", default=os.path.join(run.ROOT, "build", "unit_front", "latency"))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    # The newest equalizer tap carries the signal, so that the disturbance meets no equalizer group delay.
    eq_coef = [256] + [0] * 8
    scenario = run.Scenario("latency", CYCLES, own=(1.005, 0.3, 901, 1.0, 0.0, 0.0, 0.0),
                            config={"eq_coef": eq_coef, "kp": 0})
    lines, expected, _ = run.simulate(scenario)
    harness = run.build(args.rtl, args.build, 9, args.jobs)
    work = os.path.join(args.build, "run")
    base = run.run_harness(harness, 9, lines, work)
    if len(base) != CYCLES:
        print("harness gave %d cycles of %d" % (len(base), CYCLES))
        return 1

    cycle_lines = [index for index, line in enumerate(lines) if not line.startswith("C")]
    skips = [cycle for cycle in range(SETTLE, CYCLES - HORIZON) if base[cycle][6]]
    starts = set(range(SETTLE + 400, SETTLE + 600))
    for cycle in skips:
        starts.update(range(cycle - 12, cycle - 8))
    starts = sorted(c for c in starts if SETTLE <= c < CYCLES - HORIZON)

    direct, through_skip, silent, latest = [], [], 0, (0, None)
    for start in starts:
        disturbed = list(lines[:cycle_lines[start + HORIZON]])
        fields = disturbed[cycle_lines[start]].split()
        sample = int(fields[0])
        fields[0] = str(sample - DISTURBANCE if sample >= 0 else sample + DISTURBANCE)
        disturbed[cycle_lines[start]] = " ".join(fields)
        trace = run.run_harness(harness, 9, disturbed, work)
        changed = [cycle for cycle in range(start, start + HORIZON) if phase_of(trace[cycle]) != phase_of(base[cycle])]
        if not changed:
            silent += 1
            continue
        latency = changed[0] - start
        latest = max(latest, (latency, start))
        # The phase register skips its add when the skip flag stands in the cycle where the new w arrives.
        if base[start + 10][6]:
            through_skip.append(latency)
        else:
            direct.append(latency)

    print("disturbances: %d, without effect on the phase within %d cycles: %d" % (len(starts), HORIZON, silent))
    for label, values in (("direct", direct), ("through a skip", through_skip)):
        if values:
            counts = np.bincount(values)
            spread = ", ".join("%d: %d" % (value, count) for value, count in enumerate(counts) if count)
            print("%-15s shortest %2d cycles (latency: count %s)" % (label, min(values), spread))
        else:
            print("%-15s none seen" % label)

    # A response is later than the shortest path where the disturbed sample meets a zero interpolator tap
    # and waits in the sample history, or where the detector's error for its symbol happens not to change.
    print("latest response %d cycles, disturbance at cycle %d" % latest)

    failures = []
    if not direct:
        failures.append("no disturbance reached the phase register")
    elif min(direct) > LIMIT:
        failures.append("loop latency %d cycles is above %d" % (min(direct), LIMIT))
    if not through_skip:
        failures.append("no disturbance met a skip")
    elif min(through_skip) > LIMIT:
        failures.append("loop latency through a skip %d cycles is above %d" % (min(through_skip), LIMIT))
    for failure in failures:
        print("FAIL: " + failure)
    if not failures:
        print("loop latency %d cycles, %d through a skip, limit %d" % (min(direct), min(through_skip), LIMIT))
    print("%d passed, %d failed" % (int(not failures), int(bool(failures))))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
