#!/usr/bin/env python3
import multiprocessing
import sys

import run
from model import top as model

SETTLE = run.IDLE_CYCLES + 64 + 31 + model.WINDOW_BITS + 3000   # steady streaming in the first sector
ORDERS = [(3, 0), (0, 3), (2, 1), (1, 2)]                         # (leading lane, lagging lane)


def steady(task):
    lead, lag, phase = task
    streams, _ = run.stall_streams(phase, lead, lag)
    top = model.Top(keep_data=False)
    for cycle in range(SETTLE):
        top.step([stream[cycle] for stream in streams], True)
    limits = []
    for start in range(SETTLE, SETTLE + 32):
        limits.append(run.longest_stall(top, streams, start))
        top.step([stream[start] for stream in streams], True)
    return lead, lag, phase, "steady", min(limits), max(limits)


def boundary(task):
    lead, lag, phase = task
    streams, _ = run.stall_streams(phase, lead, lag)
    probe = model.Top(keep_data=False)
    while len(probe.sectors) < 2:
        probe.step([stream[probe.cycle] for stream in streams], True)
    close = probe.sectors[1]["cycle"]
    top = model.Top(keep_data=False)
    for cycle in range(close - 200):
        top.step([stream[cycle] for stream in streams], True)
    limits = []
    for start in range(close - 200, close + 200):
        limits.append(run.longest_stall(top, streams, start))
        top.step([stream[start] for stream in streams], True)
    return lead, lag, phase, "boundary", min(limits), max(limits)


def main():
    tasks = [(lead, lag, phase) for lead, lag in ORDERS for phase in range(32)]
    edges = [(lead, lag, phase) for lead, lag in ORDERS[:2] for phase in (0, 31)]
    with multiprocessing.Pool(4) as pool:
        results = pool.map(steady, tasks) + pool.map(boundary, edges)
    print("lead lag phase where     shortest longest")
    for lead, lag, phase, where, shortest, longest in results:
        print(f"{lead:4} {lag:3} {phase:5} {where:9} {shortest:8} {longest:7}")
    print(f"tolerated at every phase: {min(result[4] for result in results)} cycles")
    print(f"tolerated at some phase:  {max(result[5] for result in results)} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
