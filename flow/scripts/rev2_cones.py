#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import Cones, Netlist, boundary, endpoints, lef_pins, lib_functions  # noqa: E402
from rev2_patch import Simulation  # noqa: E402

REGISTER = re.compile(r"^sg13g2_s?dfrbp")


def register_name(name):
    return re.sub(r"\$_.*$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="the base's synthesized top")
    parser.add_argument("--after", required=True, help="the revision's synthesized top")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--vectors", type=int, default=16384)
    parser.add_argument("--report", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    pins = lef_pins(args.lef)
    before = Netlist(args.before, pins)
    after = Netlist(args.after, pins)
    points_before, points_after = endpoints(before, pins), endpoints(after, pins)
    functions = lib_functions(args.lib)
    values_before = Simulation(before, functions, args.vectors)
    values_after = Simulation(after, functions, args.vectors)
    cones_after = Cones(after)

    # ENDPOINTS
    # Registers only in the revision are new registers; they take spare flops. Endpoints only in the base are registers
    # that the revision leaves unread, which a metal-only change keeps in place.
    new_points = sorted(set(points_after) - set(points_before))
    gone_points = sorted(set(points_before) - set(points_after))
    shared = sorted(set(points_after) & set(points_before))
    changed = [point for point in shared
               if values_after.value(points_after[point]) != values_before.value(points_before[point])]
    new_registers = sorted({name for name, _ in new_points if name and REGISTER.match(after.cells[name][0])})
    for name in new_registers:
        master, connections = after.cells[name]
        if not REGISTER.match(master):
            raise SystemExit(f"new endpoint {name} is a {master}, not a register")

    # CONES
    # Each changed endpoint's and each new register's fan-in in the revision's netlist, down to registers, ports and
    # lane pins.
    cones = {}
    targets = [(point, points_after[point]) for point in changed]
    targets += [((name, pin), points_after[(name, pin)]) for name, pin in new_points if name in new_registers]
    for (name, pin), net in targets:
        cells = cones_after.cells_of([net])
        leaves = set()
        for cell in cells | ({name} if name else set()):
            for input_pin, input_net in after.cells[cell][1].items():
                source = after.driver.get(input_net)
                if source is None or boundary(after.cells[source[0]][0]):
                    leaves.add(input_net)
        cones[f"{name}/{pin}" if name else pin] = {"net": net, "cells": len(cells), "leaves": len(leaves),
                                                    "types": dict(Counter(after.cells[c][0] for c in cells))}

    with open(args.json, "w") as out:
        json.dump({"changed": [[name, pin] for name, pin in changed], "new_registers": new_registers,
                   "unread_registers": sorted({n for n, _ in gone_points if n}), "vectors": args.vectors,
                   "cones": cones}, out, indent=1)

    with open(args.report, "w") as report:
        report.write(f"base netlist      {args.before}\nrevision netlist  {args.after}\n")
        report.write(f"endpoints {len(points_after)}, compared by {args.vectors} random vectors with equal leaves, and "
                     f"as many again with the leaves biased to one and to zero\n")
        report.write(f"changed endpoints {len(changed)}\n")
        report.write(f"new registers {len(new_registers)}\n")
        report.write(f"unread registers of the base {len({n for n, _ in gone_points if n})}\n")
        report.write("\nchanged endpoints, cone cells, cone leaves\n")
        for (name, pin) in changed:
            cone = cones[f"{name}/{pin}" if name else pin]
            label = f"{register_name(name)}/{pin}" if name else f"output {pin}"
            report.write(f"  {label} {cone['cells']} {cone['leaves']}\n")
        report.write("\nnew registers, cone cells, cone leaves\n")
        for name in new_registers:
            for (point_name, pin), _ in targets:
                if point_name == name:
                    cone = cones[f"{name}/{pin}"]
                    report.write(f"  {register_name(name)}/{pin} {cone['cells']} {cone['leaves']}\n")
        report.write("\nunread registers of the base\n")
        for name in sorted({n for n, _ in gone_points if n}):
            report.write(f"  {register_name(name)}\n")
        total = Counter()
        for cone in cones.values():
            total.update(cone["types"])
        report.write("\ncone cells by type, counted once a cone\n")
        for master, count in sorted(total.items()):
            report.write(f"  {master} {count}\n")
    print(open(args.report).read().split("\nunread registers")[0])
    if not changed and not new_registers:
        raise SystemExit("no endpoint differs between the two netlists")


if __name__ == "__main__":
    main()
