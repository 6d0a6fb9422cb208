#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter

NEAR_GROUP = 30.0                # um from a group's box, as in the tree report
SLACK_TOLERANCE = 0.003          # ns; the figures are rounded to 1 ps each
ACS_KEYS = ["start", "end", "slack", "arrival", "required", "launch_latency", "capture_latency", "pessimism",
            "uncertainty", "setup", "data_delay", "clock_to_q", "cell_delay", "wire_delay", "stages", "wire_length",
            "register_distance", "cells"]


class Failed(Exception):
    pass


# READERS

def read_tree(path):
    data = json.load(open(path))
    for key in ("repeaters", "leaves", "upper", "sinks", "levels", "leaf_histogram", "leaf_records", "tree_cells",
                "groups", "subtrees", "distance", "tree_area", "spare_flops"):
        if key not in data:
            raise Failed(f"{path}: no {key}")
    return data


def read_acs(path):
    traces = {}
    timer = None
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            raise Failed(f"{path}:{number}: unparsed line: {line.strip()}")
        label, key, value = fields
        if label == "timer" and key == "clock_repeaters":
            timer = int(value)
            continue
        traces.setdefault(label, {}).setdefault(key, []).append(value)
    if timer is None:
        raise Failed(f"{path}: no clock repeater count from the timer")
    for label, entry in traces.items():
        if label == "sizing":
            continue
        missing = [key for key in ACS_KEYS if key not in entry]
        if missing:
            raise Failed(f"{path}: {label} lacks {' '.join(missing)}")
    for label, entry in traces.items():
        for key, values in entry.items():
            if key != "cell":
                entry[key] = values[0]
    return traces, timer


def number(trace, key):
    return float(trace[key])


def load_caps(paths_file, label):
    # Sum of the load at each output pin of the data path, from the Cap column of the cell-by-cell report.
    text = open(paths_file).read()
    match = re.search(rf"^=== {re.escape(label)}\n(.*?)(?=^=== |\Z)", text, re.M | re.S)
    if not match:
        raise Failed(f"{paths_file}: no section {label}")
    body = match.group(1)
    launch = body.split("data arrival time")[0]
    rows = re.findall(r"^\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[\^v] (\S+) \((\S+)\)", launch, re.M)
    data_rows = [row for row in rows if not row[5].startswith(("clkbuf_", "clk_root"))]
    if not data_rows:
        raise Failed(f"{paths_file}: {label} has no data rows")
    return sum(float(row[1]) for row in data_rows), max(data_rows, key=lambda row: float(row[3]))


# GROUPS

def box_gap(point, box):
    return max(box[0] - point[0], 0, point[0] - box[2]) + max(box[1] - point[1], 0, point[1] - box[3])


def around_groups(tree, boxes):
    inside = [c for c in tree["tree_cells"] if any(box_gap((c["x"], c["y"]), box) == 0 for box in boxes)]
    near = [r for r in tree["leaf_records"] if min(box_gap((r["x"], r["y"]), box) for box in boxes) < NEAR_GROUP]
    far = [r for r in tree["leaf_records"] if min(box_gap((r["x"], r["y"]), box) for box in boxes) >= NEAR_GROUP]
    return inside, near, far


def mean(values):
    values = list(values)
    if not values:
        raise Failed("mean of nothing")
    return sum(values) / len(values)


# REPORT

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-tree", required=True)
    parser.add_argument("--before-tree", required=True)
    parser.add_argument("--base-acs", required=True)
    parser.add_argument("--before-acs", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    base = read_tree(args.base_tree)
    before = read_tree(args.before_tree)
    base_acs, base_timer = read_acs(args.base_acs)
    before_acs, before_timer = read_acs(args.before_acs)
    faults = []
    lines = [f"Clock tree and ACS paths: {base['label']} against {before['label']}", ""]

    # SECOND COUNT
    lines.append("BUFFER TOTALS, THREE WAYS")
    lines.append(f"  {'':<42} {before['label']:>14} {base['label']:>14}")
    for name, key in (("traced from the clock port in the DEF", None), ("drivers of USE CLOCK nets in the DEF", "use"),
                      ("tree builder's log, created and root", "log"), ("clock network of the timer", "timer")):
        values = []
        for tree, timer in ((before, before_timer), (base, base_timer)):
            if key is None:
                values.append(tree["repeaters"])
            elif key == "use":
                values.append(tree["use_clock_drivers"])
            elif key == "log":
                values.append(tree["log"]["created"] + len(tree["log"]["roots"]))
            else:
                values.append(timer)
        lines.append(f"  {name:<42} {values[0]:>14} {values[1]:>14}")
        if values[0] != before["repeaters"] or values[1] != base["repeaters"]:
            faults.append(f"{name} gives {values[0]} and {values[1]}, the traced tree {before['repeaters']} and "
                          f"{base['repeaters']}")
    lines.append("")

    # TREE SIDE BY SIDE
    def row(name, a, b, form="{:>14}"):
        delta = ""
        if isinstance(a, (int, float)) and isinstance(b, (int, float)):
            delta = f"{b - a:+.2f}" if isinstance(a, float) or isinstance(b, float) else f"{b - a:+d}"
        lines.append(f"  {name:<42} {form.format(a)} {form.format(b)} {delta:>9}")

    def small_leaves(tree):
        return [r for r in tree["leaf_records"] if re.search(r"_1$", r["master"])]

    def gated(tree):
        return sum(entry["repeaters"] for entry in tree["subtrees"].values())

    lines.append("CLOCK TREE")
    lines.append(f"  {'':<42} {before['label']:>14} {base['label']:>14} {'change':>9}")
    row("buffers and inverters", before["repeaters"], base["repeaters"])
    row("  leaves (drive registers)", before["leaves"], base["leaves"])
    row("  above the leaves", before["upper"], base["upper"])
    row("  under clock gates", gated(before), gated(base))
    row("  on the ungated clock", before["repeaters"] - gated(before), base["repeaters"] - gated(base))
    row("sinks (register and SRAM clock pins)", before["sinks"], base["sinks"])
    row("  of which spare flops", before["spare_flops_on_tree"], base["spare_flops_on_tree"])
    row("mean sinks per leaf", round(before["sinks"] / before["leaves"], 2), round(base["sinks"] / base["leaves"], 2))
    row("leaves of drive 1 (buf_1, inv_1)", len(small_leaves(before)), len(small_leaves(base)))
    row("  sinks on them", sum(r["sinks"] for r in small_leaves(before)), sum(r["sinks"] for r in small_leaves(base)))
    row("span of a leaf's sinks, mean (um)", round(before["span"]["mean"], 1), round(base["span"]["mean"], 1))
    row("leaf to sink, mean (um)", round(before["distance"]["mean"], 1), round(base["distance"]["mean"], 1))
    row("leaf to sink, max (um)", round(before["distance"]["max"], 1), round(base["distance"]["max"], 1))
    row("cell area of the tree (um2)", round(before["tree_area"], 1), round(base["tree_area"], 1))
    lines.append("")

    lines.append("BY LEVEL (buffers + inverters; leaves)")
    levels = sorted({int(level) for level in list(before["levels"]) + list(base["levels"])})
    for level in levels:
        counts = [tree["levels"].get(str(level), {}) for tree in (before, base)]
        cells = [c.get("buf", 0) + c.get("inv", 0) for c in counts]
        leaves = [c.get("leaf", 0) for c in counts]
        lines.append(f"  level {level}  {cells[0]:>4} ({leaves[0]:>3} leaves)  {cells[1]:>4} ({leaves[1]:>3} leaves)  "
                     f"{cells[1] - cells[0]:+d}")
    lines.append("")

    lines.append("SINKS PER LEAF")
    for sinks in range(1, 1 + max(int(k) for k in list(before["leaf_histogram"]) + list(base["leaf_histogram"]))):
        a = before["leaf_histogram"].get(str(sinks), 0)
        b = base["leaf_histogram"].get(str(sinks), 0)
        lines.append(f"  {sinks:>2} sinks  {a:>4} {b:>4}  {b - a:+d}")
    lines.append("")

    # WHERE THE EXTRA BUFFERS COME FROM
    extra = base["repeaters"] - before["repeaters"]
    extra_leaves = base["leaves"] - before["leaves"]
    fanout_before = before["sinks"] / before["leaves"]
    fanout_base = base["sinks"] / base["leaves"]
    from_sinks = (base["sinks"] - before["sinks"]) / fanout_base
    from_fanout = before["sinks"] * (1 / fanout_base - 1 / fanout_before)
    lines.append("WHERE THE EXTRA BUFFERS COME FROM")
    lines.append(f"  {extra:+d} buffers and inverters: {extra_leaves:+d} leaves, "
                 f"{base['upper'] - before['upper']:+d} above them")
    lines.append(f"  leaves = sinks / sinks per leaf; the change splits exactly into:")
    lines.append(f"    the {base['sinks'] - before['sinks']} added sinks at the base's {fanout_base:.2f} per leaf "
                 f"   {from_sinks:+7.1f} leaves")
    lines.append(f"    the other {before['sinks']} sinks at {fanout_base:.2f} per leaf instead of {fanout_before:.2f}"
                 f"  {from_fanout:+7.1f} leaves")
    if abs(from_sinks + from_fanout - extra_leaves) > 0.5:
        faults.append(f"leaf split {from_sinks:.1f} + {from_fanout:.1f} does not give {extra_leaves}")
    size_base = Counter(r["master"] for r in base["leaf_records"])
    size_before = Counter(r["master"] for r in before["leaf_records"])
    lines.append("  leaves by cell: " + ", ".join(f"{m.replace('sg13g2_', '')} {size_before[m]}->{size_base[m]}"
                                                  for m in sorted(set(size_base) | set(size_before))))
    lines.append("")

    # AROUND THE GROUPS
    boxes = [entry["box"] for entry in base["groups"].values()]
    if not boxes:
        raise Failed(f"{args.base_tree}: no spare groups")
    lines.append(f"AROUND THE SPARE GROUPS (the base's {len(boxes)} group boxes laid on both layouts)")
    for tree in (before, base):
        inside, near, far = around_groups(tree, boxes)
        lines.append(f"  {tree['label']:<14} tree cells inside a box {len(inside):>3}; leaves within {NEAR_GROUP:.0f} um "
                     f"{len(near):>3} with {mean(r['sinks'] for r in near):.2f} sinks each; farther "
                     f"{len(far):>3} with {mean(r['sinks'] for r in far):.2f}")
        lines.append(f"  {'':<14} leaf to its sinks' centroid: near {mean(r['offset'] for r in near):.1f} um, "
                     f"farther {mean(r['offset'] for r in far):.1f} um")
    serving = [r for r in base["leaf_records"] if r["spare_flops"]]
    lines.append(f"  leaves serving spare flops: {len(serving)}, {sum(r['sinks'] for r in serving)} sinks of which "
                 f"{sum(r['spare_flops'] for r in serving)} spare flops, {mean(r['sinks'] for r in serving):.2f} each")
    lines.append("")

    # CLOCK GATES
    lines.append("UNDER THE CLOCK GATES (buffers and inverters / sinks)")
    for gate in sorted(set(before["subtrees"]) | set(base["subtrees"])):
        a = before["subtrees"].get(gate)
        b = base["subtrees"].get(gate)
        if not a or not b:
            raise Failed(f"clock gate {gate} is in one layout only")
        lines.append(f"  {gate:<40} {a['repeaters']:>3}/{a['sinks']:<3} {b['repeaters']:>3}/{b['sinks']:<3} "
                     f"{b['repeaters'] - a['repeaters']:+d}")
    lines.append("")

    # RECOVERY ESTIMATE
    upper_ratio = before["upper"] / before["leaves"]
    leaves_expected = base["sinks"] / fanout_before
    total_expected = leaves_expected * (1 + upper_ratio)
    area_each = base["tree_area"] / base["repeaters"]
    lines.append("RECOVERY ESTIMATE (not measured: arithmetic on the figures above)")
    lines.append(f"  leaves at {before['label']}'s {fanout_before:.2f} sinks each: {base['sinks']} / {fanout_before:.2f} = "
                 f"{leaves_expected:.0f}")
    lines.append(f"  cells above them at {before['label']}'s {upper_ratio:.3f} per leaf: total {total_expected:.0f}, "
                 f"{base['repeaters'] - total_expected:.0f} fewer than {base['repeaters']}")
    lines.append(f"  at the base's {area_each:.2f} um2 per tree cell: about "
                 f"{(base['repeaters'] - total_expected) * area_each:.0f} um2")
    lines.append("")

    # ACS
    worst_base, worst_before = base_acs["worst"], before_acs["worst"]
    lines.append("ACS WORST PATH (slow corner, sign-off parasitics; ns, um)")
    lines.append(f"  {'':<20} {before['label']:>14} {base['label']:>14} {'change':>8}")
    for key in ACS_KEYS[2:]:
        a, b = worst_before[key], worst_base[key]
        try:
            change = f"{int(b) - int(a):+8d}" if key == "stages" else f"{float(b) - float(a):+8.3f}"
            lines.append(f"  {key:<20} {a:>14} {b:>14} {change}")
        except ValueError:
            lines.append(f"  {key:<20} {before['label']}: {a}")
            lines.append(f"  {'':<20} {base['label']}: {b}")
    lines.append(f"  start, {before['label']}: {worst_before['start']}")
    lines.append(f"  end,   {before['label']}: {worst_before['end']}")
    lines.append(f"  start, {base['label']}: {worst_base['start']}")
    lines.append(f"  end,   {base['label']}: {worst_base['end']}")
    for label, acs, paths in ((before["label"], before_acs, args.before_acs), (base["label"], base_acs, args.base_acs)):
        caps, slowest = load_caps(paths.rsplit(".", 1)[0] + ".paths.txt", "worst")
        lines.append(f"  {label}: data path load {caps:.3f} pF; slowest stage {slowest[5]} ({slowest[6]}), "
                     f"{float(slowest[3]):.3f} ns, fanout {slowest[0]}, slew {slowest[2]}")
    lines.append("")

    delta = number(worst_base, "slack") - number(worst_before, "slack")
    parts = [
        ("clock to Q", -(number(worst_base, "clock_to_q") - number(worst_before, "clock_to_q"))),
        ("cell delays of the data path", -(number(worst_base, "cell_delay") - number(worst_before, "cell_delay"))),
        ("wire delays of the data path", -(number(worst_base, "wire_delay") - number(worst_before, "wire_delay"))),
        ("launch clock latency", -(number(worst_base, "launch_latency") - number(worst_before, "launch_latency"))),
        ("capture clock latency", number(worst_base, "capture_latency") - number(worst_before, "capture_latency")),
        ("clock reconvergence pessimism", number(worst_base, "pessimism") - number(worst_before, "pessimism")),
        ("uncertainty", number(worst_base, "uncertainty") - number(worst_before, "uncertainty")),
        ("library setup time", number(worst_base, "setup") - number(worst_before, "setup")),
    ]
    lines.append(f"WHERE THE SLACK WENT ({delta:+.3f} ns)")
    for name, value in parts:
        lines.append(f"  {name:<32} {value:+.3f}")
    total = sum(value for _, value in parts)
    lines.append(f"  {'sum':<32} {total:+.3f}")
    if abs(total - delta) > SLACK_TOLERANCE:
        faults.append(f"slack parts sum to {total:+.3f}, the slack moved {delta:+.3f}")
    lines.append("")

    lines.append("EACH WORST PAIR TIMED IN THE OTHER LAYOUT")
    for label, acs, other in ((before["label"], before_acs, base["label"]), (base["label"], base_acs, before["label"])):
        pair = acs.get("pair0")
        if not pair:
            raise Failed(f"{label}: no path for the other layout's worst pair")
        lines.append(f"  {label}, {pair['start']} -> {pair['end']} (worst in {other}): slack {pair['slack']}, "
                     f"data {pair['data_delay']}, {pair['stages']} stages, cells {pair['cell_delay']}, "
                     f"path wire {pair['wire_length']} um, registers {pair['register_distance']} um apart")
    lines.append("")

    if "sizing" in base_acs:
        trial = base_acs["sizing"]
        lines.append("SIZING TRIAL ON THE BASE (in the timer only, wires unchanged)")
        for cell in trial["cell"] if isinstance(trial["cell"], list) else [trial["cell"]]:
            lines.append(f"  {cell}")
        lines.append(f"  ACS worst slack {worst_base['slack']} -> {trial['slack']}, now {trial['start']} -> {trial['end']}")
        lines.append("")

    for fault in faults:
        lines.append(f"FAIL {fault}")
    if not faults:
        lines.append("PASS buffer totals agree three ways in both layouts; leaf and slack splits add up")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    if faults:
        for fault in faults:
            print(f"FAIL tree compare: {fault}")
        return 1
    print(f"PASS tree compare: report {args.report}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failed, OSError, KeyError, ValueError) as error:
        print(f"FAIL tree compare: {error}")
        sys.exit(1)
