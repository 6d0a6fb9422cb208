#!/usr/bin/env python3
import argparse
import json
import re
import statistics
import sys
from collections import Counter, defaultdict

import layout

REPEATER = re.compile(r"^sg13g2_(buf|inv)_(\d+)$")
GATE = "sg13g2_slgcp_1"
SPARE_GROUP = re.compile(r"^spare_g(\d+)_")
DISTANCE_BINS = [10, 20, 40, 80, 160]
NEAR_GROUP = 30.0                # um from a group's box that counts as beside it


class Failed(Exception):
    pass


# LAYOUT

def read_layout(def_path):
    lef = {"layers": {}, "vias": {}, "macros": {}}
    for path in (layout.TECH_LEF, layout.CELL_LEF, layout.SRAM_LEF):
        layout.read_lef(path, lef)
    design = layout.read_def(def_path, lef)
    missing = sorted({master for master, _ in design["components"].values() if master not in lef["macros"]})
    if missing:
        raise Failed(f"{def_path}: masters without LEF: {' '.join(missing[:5])}")
    unplaced = [name for name, (_, place) in design["components"].items() if place is None]
    if unplaced:
        raise Failed(f"{def_path}: {len(unplaced)} unplaced components, such as {unplaced[0]}")
    return lef, design


def statuses(def_path):
    found = {}
    with open(def_path) as text:
        inside = False
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"^\s*- (\S+) \S+ .*\+ (PLACED|FIXED|COVER|UNPLACED)", line)
                if match:
                    found[match.group(1)] = match.group(2)
    return found


def pin_point(design, lef, instance, pin):
    shapes = layout.instance_pin_shapes(design, lef, instance, pin)
    if not shapes:
        raise Failed(f"no shape for pin {instance}/{pin}")
    dbu = design["dbu"]
    boxes = [box for _, box in shapes]
    return ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2 / dbu,
            (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2 / dbu)


def instance_box(design, lef, instance):
    master, (x, y, orient) = design["components"][instance]
    width, height = lef["macros"][master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    dbu = design["dbu"]
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def box_gap(point, box):
    return max(box[0] - point[0], 0, point[0] - box[2]) + max(box[1] - point[1], 0, point[1] - box[3])


# TREE
# Traced from the clock port through buffers, inverters and clock gates; every other pin on those nets is a sink.

def trace_tree(lef, design, port):
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    for name, net in nets.items():
        for instance, pin in net["connections"]:
            pin_net[(instance, pin)] = name
    roots = [name for name, net in nets.items() if ("PIN", port) in net["connections"]]
    if len(roots) != 1:
        raise Failed(f"port {port} is on {len(roots)} nets")
    nodes = {}
    sinks = defaultdict(list)
    children = defaultdict(list)
    frontier = [(roots[0], 0, "PORT")]
    while frontier:
        net, depth, driver = frontier.pop()
        for instance, pin in nets[net]["connections"]:
            if instance == "PIN":
                continue
            master = components[instance][0]
            direction = lef["macros"][master]["pins"].get(pin, {}).get("direction")
            if direction is None:
                raise Failed(f"pin {instance}/{pin} of {master} has no direction")
            if direction == "OUTPUT":
                continue
            output = None
            if REPEATER.match(master) and pin == "A":
                output = "X" if "X" in lef["macros"][master]["pins"] else "Y"
            elif master == GATE and pin == "CLK":
                output = "GCLK"
            if output is None:
                sinks[driver].append((instance, pin))
                continue
            if instance in nodes:
                raise Failed(f"{instance} is reached twice")
            nodes[instance] = {"level": depth + 1, "driver": driver, "master": master, "output": output}
            children[driver].append(instance)
            if (instance, output) in pin_net:
                frontier.append((pin_net[(instance, output)], depth + 1, instance))
    return nodes, sinks, children


def clock_net_drivers(lef, design):
    drivers = set()
    for net in design["nets"].values():
        if net["use"] != "CLOCK":
            continue
        for instance, pin in net["connections"]:
            if instance != "PIN" and REPEATER.match(design["components"][instance][0]) and pin in ("X", "Y"):
                drivers.add(instance)
    return drivers


def cts_log_count(path):
    text = open(path).read()
    created = re.findall(r"CTS-0018\]\s+Created (\d+) clock buffers", text)
    roots = re.findall(r"^Root buffer (\S+) for clock port", text, re.M)
    sinks = re.findall(r"CTS-0010\]\s+Clock net \"\S+\" has (\d+) sinks", text)
    leaves = re.findall(r"CTS-0100\]\s+Leaf buffers (\d+)", text)
    if not created or not sinks or not leaves:
        raise Failed(f"{path}: no CTS-0018, CTS-0010 or CTS-0100 line")
    return {"created": sum(map(int, created)), "roots": roots, "sinks": sum(map(int, sinks)),
            "leaves": sum(map(int, leaves))}


# REPORT

def histogram(values, bins):
    counts = Counter()
    for value in values:
        for edge in bins:
            if value < edge:
                counts[f"<{edge}"] += 1
                break
        else:
            counts[f">={bins[-1]}"] += 1
    return [(f"<{edge}", counts[f"<{edge}"]) for edge in bins] + [(f">={bins[-1]}", counts[f">={bins[-1]}"])]


def figures(values):
    if not values:
        raise Failed("no values to summarize")
    return {"count": len(values), "mean": statistics.mean(values), "median": statistics.median(values),
            "max": max(values)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--cts-log", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--port", default="clk")
    parser.add_argument("--report", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    lef, design = read_layout(args.def_path)
    status = statuses(args.def_path)
    components = design["components"]
    nodes, sinks, children = trace_tree(lef, design, args.port)
    repeaters = sorted(name for name, node in nodes.items() if REPEATER.match(node["master"]))
    gates = sorted(name for name, node in nodes.items() if node["master"] == GATE)
    if not repeaters:
        raise Failed(f"no buffer or inverter under port {args.port}")
    if sinks.get("PORT"):
        raise Failed(f"port {args.port} drives {len(sinks['PORT'])} sinks directly")

    # SINKS
    register_sinks = {name: pins for name, pins in sinks.items()}
    leaves = sorted(name for name in repeaters if register_sinks.get(name))
    gate_sinks = [name for name in gates if register_sinks.get(name)]
    if gate_sinks:
        raise Failed(f"clock gate {gate_sinks[0]} drives registers without a buffer")
    sink_pins = [(instance, pin) for name in leaves for instance, pin in register_sinks[name]]
    sink_kinds = Counter(f"{components[instance][0]}/{pin}" for instance, pin in sink_pins)
    spare_flops = sorted(name for name, (master, _) in components.items()
                         if name.startswith("spare_") and "SCD" in lef["macros"][master]["pins"])
    spare_set = set(spare_flops)

    # LEVELS
    levels = defaultdict(Counter)
    for name, node in nodes.items():
        kind = "gate" if node["master"] == GATE else REPEATER.match(node["master"]).group(1)
        levels[node["level"]][kind] += 1
        if name in leaves:
            levels[node["level"]]["leaf"] += 1
    mixed = [name for name in leaves if any(child in nodes for child in children[name])]
    gate_drivers = [name for name in repeaters if any(nodes[child]["master"] == GATE for child in children[name])]

    # DISTANCES
    leaf_records = []
    distances = []
    spare_distances = []
    for name in leaves:
        node = nodes[name]
        origin = pin_point(design, lef, name, node["output"])
        pins = register_sinks[name]
        points = [pin_point(design, lef, instance, pin) for instance, pin in pins]
        reach = [manhattan(origin, point) for point in points]
        distances.extend(reach)
        spare_reach = [r for (instance, _), r in zip(pins, reach) if instance in spare_set]
        spare_distances.extend(spare_reach)
        centroid = (statistics.mean(p[0] for p in points), statistics.mean(p[1] for p in points))
        leaf_records.append({
            "name": name, "master": node["master"], "level": node["level"], "x": origin[0], "y": origin[1],
            "sinks": len(pins), "spare_flops": sum(1 for instance, _ in pins if instance in spare_set),
            "spare_names": [instance for instance, _ in pins if instance in spare_set],
            "farthest": max(reach), "mean_reach": statistics.mean(reach),
            "span": (max(p[0] for p in points) - min(p[0] for p in points)
                     + max(p[1] for p in points) - min(p[1] for p in points)),
            "offset": manhattan(origin, centroid), "status": status.get(name, "?")})

    # SPARE GROUPS
    members = defaultdict(list)
    for name in components:
        match = SPARE_GROUP.match(name)
        if match:
            members[f"spare_g{match.group(1)}"].append(name)
    groups = {}
    for group, names in sorted(members.items()):
        boxes = [instance_box(design, lef, name) for name in names]
        groups[group] = {"box": (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes),
                                 max(b[3] for b in boxes)),
                         "cells": len(names), "locked": sum(1 for name in names if status.get(name) == "FIXED")}
    tree_cells = []
    for name, node in nodes.items():
        box = instance_box(design, lef, name)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        tree_cells.append({"name": name, "master": node["master"], "level": node["level"], "x": centre[0],
                           "y": centre[1], "leaf": name in leaves, "box": box})

    # TOTALS BY OTHER READINGS
    use_clock = clock_net_drivers(lef, design)
    log = cts_log_count(args.cts_log)
    root_buffers = [name for name in repeaters if nodes[name]["driver"] == "PORT"]
    subtrees = {}
    for gate in gates:
        below, count, stack = 0, 0, [gate]
        while stack:
            current = stack.pop()
            for child in children[current]:
                if REPEATER.match(nodes[child]["master"]):
                    below += 1
                stack.append(child)
            count += len(register_sinks.get(current, []))
        subtrees[gate] = {"repeaters": below, "sinks": count, "level": nodes[gate]["level"]}

    data = {
        "label": args.label, "def": args.def_path, "cts_log": args.cts_log,
        "repeaters": len(repeaters), "buffers": sum(1 for n in repeaters if nodes[n]["master"].startswith("sg13g2_buf")),
        "inverters": sum(1 for n in repeaters if nodes[n]["master"].startswith("sg13g2_inv")),
        "gates": len(gates), "leaves": len(leaves), "mixed_leaves": mixed, "gate_drivers": gate_drivers, "upper": len(repeaters) - len(leaves),
        "use_clock_drivers": len(use_clock), "use_clock_not_traced": sorted(use_clock - set(repeaters)),
        "traced_not_use_clock": sorted(set(repeaters) - use_clock),
        "log": log, "root_buffers": root_buffers,
        "sinks": len(sink_pins), "sink_kinds": dict(sink_kinds), "spare_flops": spare_flops,
        "spare_flops_on_tree": sum(1 for instance, _ in sink_pins if instance in spare_set),
        "levels": {str(level): dict(counts) for level, counts in sorted(levels.items())},
        "level_masters": {str(level): dict(Counter(nodes[n]["master"] for n in nodes if nodes[n]["level"] == level))
                          for level in sorted(levels)},
        "leaf_histogram": dict(Counter(record["sinks"] for record in leaf_records)),
        "leaf_masters": {master: [sum(1 for r in leaf_records if r["master"] == master),
                                  sum(r["sinks"] for r in leaf_records if r["master"] == master)]
                         for master in sorted({r["master"] for r in leaf_records})},
        "distance": figures(distances), "distance_histogram": histogram(distances, DISTANCE_BINS),
        "spare_distance": figures(spare_distances) if spare_distances else None,
        "span": figures([r["span"] for r in leaf_records]), "offset": figures([r["offset"] for r in leaf_records]),
        "leaf_records": leaf_records, "tree_cells": tree_cells, "groups": groups, "subtrees": subtrees,
        "tree_area": sum(lef["macros"][nodes[n]["master"]]["size"][0] * lef["macros"][nodes[n]["master"]]["size"][1]
                         for n in repeaters),
    }

    # CROSS-CHECKS
    faults = []
    if data["use_clock_not_traced"] or data["traced_not_use_clock"]:
        faults.append(f"traced tree ({len(repeaters)}) and USE CLOCK drivers ({len(use_clock)}) differ")
    if log["created"] + len(log["roots"]) != len(repeaters):
        faults.append(f"tree builder's log gives {log['created']} + {len(log['roots'])} root, the layout {len(repeaters)}")
    detached = sink_kinds.get("RM_IHPSG13_1P_256x32_c2_bm_bist/A_CLK", 0)
    if log["sinks"] + detached != len(sink_pins):
        faults.append(f"tree builder's log gives {log['sinks']} sinks and {detached} SRAMs join later, "
                      f"the layout {len(sink_pins)}")
    # The builder's leaf count takes in the cells that drive clock gates.
    if log["leaves"] != len(leaves) + len(gate_drivers):
        faults.append(f"tree builder's log gives {log['leaves']} leaves, the layout {len(leaves)} and "
                      f"{len(gate_drivers)} that drive clock gates")
    if spare_flops and data["spare_flops_on_tree"] != len(spare_flops):
        faults.append(f"{len(spare_flops) - data['spare_flops_on_tree']} spare flops are off the tree")

    write_report(args.report, data, faults)
    with open(args.json, "w") as out:
        json.dump(data, out, indent=1)
    if faults:
        for fault in faults:
            print(f"FAIL tree report {args.label}: {fault}")
        return 1
    print(f"PASS tree report {args.label}: {len(repeaters)} buffers and inverters, {len(leaves)} leaves, "
          f"{len(sink_pins)} sinks; report {args.report}")
    return 0


def write_report(path, data, faults):
    lines = [f"Clock tree of {data['label']}: {data['def']}", ""]
    lines.append("TOTALS")
    lines.append(f"  buffers and inverters on the tree  {data['repeaters']}  ({data['buffers']} buffers, "
                 f"{data['inverters']} inverters; root {' '.join(data['root_buffers'])})")
    lines.append(f"  drivers of USE CLOCK nets          {data['use_clock_drivers']}")
    lines.append(f"  tree builder's log                 {data['log']['created']} created + "
                 f"{len(data['log']['roots'])} root buffer ({' '.join(data['log']['roots']) or 'none'}), "
                 f"{data['log']['sinks']} sinks, {data['log']['leaves']} leaf buffers")
    lines.append(f"  clock gates                        {data['gates']}")
    lines.append(f"  leaves                             {data['leaves']}  ({len(data['mixed_leaves'])} also drive "
                 f"tree cells)")
    lines.append(f"  drive clock gates                  {len(data['gate_drivers'])}  (the log's leaf count takes these in)")
    lines.append(f"  above the leaves                   {data['upper']}")
    lines.append(f"  sinks                              {data['sinks']}  "
                 + ", ".join(f"{kind} {count}" for kind, count in sorted(data['sink_kinds'].items())))
    lines.append(f"  spare flops on the tree            {data['spare_flops_on_tree']} of {len(data['spare_flops'])}")
    lines.append(f"  cell area of the tree (um2)        {data['tree_area']:.1f}")
    lines.append("")
    lines.append("LEVELS (1 is the root)")
    lines.append(f"  {'level':>5} {'buffers':>8} {'inverters':>10} {'gates':>6} {'leaves':>7}  cells")
    for level, counts in data["levels"].items():
        masters = ", ".join(f"{m.replace('sg13g2_', '')} {c}" for m, c in sorted(data["level_masters"][level].items()))
        lines.append(f"  {level:>5} {counts.get('buf', 0):>8} {counts.get('inv', 0):>10} {counts.get('gate', 0):>6} "
                     f"{counts.get('leaf', 0):>7}  {masters}")
    lines.append("")
    lines.append("SINKS PER LEAF")
    for sinks, count in sorted(data["leaf_histogram"].items()):
        lines.append(f"  {sinks:>2} sinks  {count:>4} leaves  {'#' * (count // 4)}")
    lines.append(f"  mean {data['sinks'] / data['leaves']:.2f} sinks on {data['leaves']} leaves")
    lines.append("  by leaf cell: " + ", ".join(f"{m.replace('sg13g2_', '')} {n} leaves {s / n:.2f} sinks"
                                                for m, (n, s) in data["leaf_masters"].items()))
    lines.append("")
    lines.append("LEAF TO SINK (Manhattan, output pin to clock pin, um)")
    d = data["distance"]
    lines.append(f"  {d['count']} sinks: mean {d['mean']:.1f}, median {d['median']:.1f}, max {d['max']:.1f}")
    lines.append("  " + ", ".join(f"{edge} {count}" for edge, count in data["distance_histogram"]))
    lines.append(f"  span of a leaf's sinks: mean {data['span']['mean']:.1f}, median {data['span']['median']:.1f}; "
                 f"leaf to its sinks' centroid: mean {data['offset']['mean']:.1f}")
    if data["spare_distance"]:
        s = data["spare_distance"]
        lines.append(f"  spare flops: {s['count']} sinks, mean {s['mean']:.1f}, median {s['median']:.1f}, "
                     f"max {s['max']:.1f}")
    lines.append("")
    lines.append("LEAVES THAT SERVE SPARE FLOPS")
    serving = [r for r in data["leaf_records"] if r["spare_flops"]]
    if not data["spare_flops"]:
        lines.append("  no spare flops in this layout")
    else:
        lines.append(f"  {len(serving)} leaves serve {sum(r['spare_flops'] for r in serving)} spare flops, "
                     f"{sum(r['sinks'] for r in serving)} sinks in all")
        lines.append(f"  {'leaf':<28} {'cell':<8} {'level':>5} {'sinks':>5} {'spare':>5} {'farthest':>8}  spare flops")
        for r in sorted(serving, key=lambda r: r["spare_names"][0]):
            lines.append(f"  {r['name']:<28} {r['master'].replace('sg13g2_', ''):<8} {r['level']:>5} {r['sinks']:>5} "
                         f"{r['spare_flops']:>5} {r['farthest']:>8.1f}  {' '.join(r['spare_names'])}")
    lines.append("")
    lines.append("TREE CELLS AROUND THE SPARE GROUPS")
    if not data["groups"]:
        lines.append("  no spare groups in this layout")
    else:
        lines.append(f"  {'group':<10} {'locked':>6} {'inside':>6} {'<5um':>5} {'leaves<30um':>11} {'sinks':>6}")
        for group, entry in data["groups"].items():
            box = entry["box"]
            inside = [c for c in data["tree_cells"] if box_gap((c["x"], c["y"]), box) == 0]
            close = [c for c in data["tree_cells"] if 0 < box_gap((c["x"], c["y"]), box) < 5]
            near = [r for r in data["leaf_records"] if box_gap((r["x"], r["y"]), box) < NEAR_GROUP]
            lines.append(f"  {group:<10} {entry['locked']:>3}/{entry['cells']:<2} {len(inside):>6} {len(close):>5} "
                         f"{len(near):>11} {sum(r['sinks'] for r in near):>6}")
    lines.append("")
    lines.append("CLOCK GATES")
    for gate, entry in sorted(data["subtrees"].items()):
        lines.append(f"  {gate:<40} level {entry['level']}  {entry['repeaters']:>3} buffers and inverters, "
                     f"{entry['sinks']:>3} sinks")
    lines.append("")
    for fault in faults:
        lines.append(f"FAIL {fault}")
    if not faults:
        lines.append(f"PASS totals agree: traced tree, USE CLOCK drivers and the tree builder's log")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failed, layout.Unparsed, OSError) as error:
        print(f"FAIL tree report: {error}")
        sys.exit(1)
