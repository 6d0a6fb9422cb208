#!/usr/bin/env python3
"""Release and ECO sign-off runs of one level side by side: figures, worst paths, and the endpoints outside the
patch whose slack moved by more than a bound."""
import argparse
import json
import os
import re
import sys

FIGURES = [
    ("placed_cells", "placed cells", "{:.0f}"),
    ("cell_area_um2", "cell area (um2)", "{:.1f}"),
    ("utilisation_pct", "utilisation (%)", "{:.2f}"),
    ("wire_length_um", "wirelength (um)", "{:.0f}"),
    ("vias", "vias", "{:.0f}"),
    ("power_mw", "power (mW)", "{:.2f}"),
    ("ir_drop_pct", "static drop (%)", "{:.3f}"),
    ("drc_violations", "DRC violations", "{:.0f}"),
]
MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
LATE = ("setup", "recovery", "output setup")
EARLY = ("hold", "removal", "output hold")


def read_report(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        raise SystemExit(f"no report: {path}")
    return json.load(open(path))


def slacks(run, mode, corner):
    path = os.path.join(run, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        raise SystemExit(f"no timing table: {path}")
    table = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 6:
            raise SystemExit(f"{path}: unparsed slack line: {line.strip()}")
        side, kind, value, endpoint = fields[1], fields[2], float(fields[4]), fields[5]
        start = fields[6] if len(fields) > 6 else ""
        key = (side, kind, endpoint)
        if key not in table or value < table[key][0]:
            table[key] = (value, start)
    if not table:
        raise SystemExit(f"{path}: no slack lines")
    return table


def sinks(run, mode, corner):
    path = os.path.join(run, "timing", mode, corner, "sta.tsv")
    table = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "sink":
            table[fields[2].rsplit("/", 1)[0]] = float(fields[3])
    return table


def worst(table, kinds, side):
    items = [(value, kind, start, endpoint) for (item_side, kind, endpoint), (value, start) in table.items()
             if item_side == side and kind in kinds]
    return min(items)


def register_of(pin):
    return re.sub(r"\[\d+\]", "", pin.split("$")[0].split("/")[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="release sign-off run folder")
    parser.add_argument("--after", required=True, help="ECO sign-off run folder")
    parser.add_argument("--patch", required=True, help="the ECO's netlist patch (Tcl lists)")
    parser.add_argument("--cones", required=True, help="the cones report, with the changed registers")
    parser.add_argument("--bound", type=float, default=0.020)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    before, after = read_report(args.before), read_report(args.after)
    text = open(args.cones).read()
    block = text.split("changed endpoints by register\n", 1)
    if len(block) != 2:
        raise SystemExit(f"{args.cones}: no list of changed registers")
    changed = set()
    for line in block[1].splitlines():
        if not line.startswith("  "):
            break
        changed.add(line.split()[0].split("/")[0])
    if not changed:
        raise SystemExit(f"{args.cones}: empty list of changed registers")
    patch = open(args.patch).read()
    leaves = set(register_of(name) for name in re.findall(r"\{pin\} \{([^}]+)\}", patch))

    out = []
    out.append(f"release run  {args.before} ({before.get('verdict', '?')})")
    out.append(f"ECO run      {args.after} ({after.get('verdict', '?')})")
    out.append("")
    out.append(f"{'figure':34} {'release':>12} {'ECO':>12} {'change':>10}")
    rows = list(FIGURES)
    for mode in MODES:
        for corner in CORNERS:
            rows.append((f"setup_slack_{mode}_{corner}_ns", f"setup {mode} {corner} (ns)", "{:.3f}"))
            rows.append((f"hold_slack_{mode}_{corner}_ns", f"hold {mode} {corner} (ns)", "{:.3f}"))
    missing = []
    for key, label, form in rows:
        if key not in before["figures"] or key not in after["figures"]:
            missing.append(key)
            out.append(f"{label:34} {'not in both runs':>36}")
            continue
        old, new = before["figures"][key], after["figures"][key]
        out.append(f"{label:34} {form.format(old):>12} {form.format(new):>12} {form.format(new - old):>10}")
    for key in ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"):
        if key in after["figures"]:
            out.append(f"{'frozen ' + key:34} {'':>12} {after['figures'][key]:>12.0f}")

    # WORST PATHS
    out.append("")
    out.append("worst paths (slack ns, check, from, to)")
    moved = []
    for mode in MODES:
        for corner in CORNERS:
            old_table, new_table = slacks(args.before, mode, corner), slacks(args.after, mode, corner)
            old_clock, new_clock = sinks(args.before, mode, corner), sinks(args.after, mode, corner)
            for side, kinds in (("max", LATE), ("min", EARLY)):
                for label, table in (("release", old_table), ("ECO", new_table)):
                    value, kind, start, endpoint = worst(table, kinds, side)
                    out.append(f"  {mode} {corner} {side} {label:7} {value:8.3f} {kind} {start} -> {endpoint}")
            for key, (new_value, start) in new_table.items():
                if key not in old_table or register_of(key[2]) in changed:
                    continue
                change = new_value - old_table[key][0]
                if abs(change) > args.bound:
                    end_instance, start_instance = key[2].rsplit("/", 1)[0], start.rsplit("/", 1)[0]
                    clock_end = new_clock.get(end_instance, 0.0) - old_clock.get(end_instance, 0.0)
                    clock_start = new_clock.get(start_instance, 0.0) - old_clock.get(start_instance, 0.0)
                    # The share of the change that the clock arrivals explain: a later capture clock gives setup
                    # slack and takes hold slack, a later launch clock the reverse.
                    by_clock = (clock_end - clock_start) * (1 if key[0] == "max" else -1)
                    if register_of(start) in leaves:
                        cause = "start register loads the new cones"
                    elif abs(change - by_clock) <= args.bound:
                        cause = f"clock arrival moved ({clock_start * 1000:+.0f} ps at start, {clock_end * 1000:+.0f} ps at end)"
                    else:
                        cause = (f"data path changed by {(change - by_clock) * 1000:+.0f} ps, wires rerouted around the "
                                 f"patch")
                    moved.append((abs(change), mode, corner, key, old_table[key][0], new_value, start, cause))

    # PATHS OUTSIDE THE PATCH
    out.append("")
    out.append(f"endpoints outside the changed registers whose slack moved by more than {args.bound * 1000:.0f} ps: "
               f"{len(moved)}")
    causes = {}
    for item in moved:
        kind = item[7].split(" (")[0].split(" by ")[0]
        causes[kind] = causes.get(kind, 0) + 1
    for kind, count in sorted(causes.items(), key=lambda entry: -entry[1]):
        out.append(f"  {count:6d}  {kind}")
    out.append("largest:")
    for _, mode, corner, (side, kind, endpoint), old, new, start, cause in sorted(moved, reverse=True)[:40]:
        out.append(f"  {mode} {corner} {kind} {endpoint} from {start}: {old:.3f} -> {new:.3f} ns ({cause})")
    if missing:
        out.append("")
        out.append("FAIL figures missing from a run: " + ", ".join(missing))
    with open(args.report, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))
    if missing:
        sys.exit(1)


if __name__ == "__main__":
    main()
