#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import defaultdict

from layout import (CELL_LEF, SRAM_LEF, TECH_LEF, Unparsed, instance_pin_shapes, net_shapes, orient_rect, pin_direction,
                    read_def, read_lef, rect_gap2, rect_reach, shift, unescape, via_layers, wire_box, wire_width)

REPEATERS = re.compile(r"^sg13g2_(buf|inv)_\d+$")
CLOCK_GATES = re.compile(r"^sg13g2_s?lgcp_\d+$")
DIODES = re.compile(r"^sg13g2_antennanp$")
# Pin access is a via between Metal1 and Metal5 anywhere, or a taper wire, a patch or a wire on Metal1 to Metal3 that
# lies wholly within one row height of a pin shape of the net. Every other wire is Metal4 or Metal5 at the rule's width
# and keeps the rule's spacing to other nets.
LOWER_LAYERS = ["Metal1", "Metal2", "Metal3"]
REACH_UM = 3.78
BUCKET_UM = 20.0


# CLOCK TREE

def clock_network(design, lef, clocks, blocks):
    # Nets from each clock port through repeaters and clock gates; a net with any other load is a leaf net.
    driven_by = defaultdict(list)
    for name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            driven_by[(instance, pin)].append(name)
    trunk, leaves, problems = {}, {}, []
    for clock in clocks:
        start = [name for name, net in design["nets"].items() if ("PIN", clock) in net["connections"]]
        if len(start) != 1:
            problems.append(f"clock port {clock} is on {len(start)} nets")
            continue
        queue, seen = [(start[0], clock, 0)], set()
        while queue:
            name, root, level = queue.pop()
            if name in seen:
                continue
            seen.add(name)
            net = design["nets"][name]
            tree_loads, sinks, unknown = [], [], []
            for instance, pin in net["connections"]:
                if instance == "PIN":
                    continue
                master = design["components"].get(instance, (None,))[0]
                direction = pin_direction(design, lef, instance, pin)
                if master is None or direction is None:
                    unknown.append(f"{instance}/{pin}")
                elif direction == "OUTPUT":
                    continue
                elif DIODES.match(master):
                    continue
                elif REPEATERS.match(master) or (CLOCK_GATES.match(master) and pin == "CLK") or master in blocks:
                    tree_loads.append((instance, master))
                else:
                    sinks.append(f"{instance}/{pin}")
            if unknown:
                problems.append(f"net {name}: pins of unknown cells or directions {unknown[:3]}")
            entry = {"root": root, "level": level, "tree_loads": len(tree_loads), "sinks": len(sinks)}
            if sinks or not tree_loads:
                leaves[name] = entry
            else:
                trunk[name] = entry
            for instance, master in tree_loads:
                if master in blocks:
                    continue
                for out_pin, info in lef["macros"][master]["pins"].items():
                    if info["direction"] == "OUTPUT":
                        for next_net in driven_by.get((instance, out_pin), []):
                            queue.append((next_net, root, level + 1))
    return trunk, leaves, problems


# TRUNK RULE

def read_rule(path):
    rule = {"layers": None, "name": None, "width": None, "spacing": None}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"set grade_trunk_layers \{([^}]*)\}", line)
        if match:
            rule["layers"] = match.group(1).split()
            continue
        match = re.fullmatch(r"create_ndr -name (\S+) -width \{([^}]*)\} -spacing \{([^}]*)\}", line)
        if match:
            rule["name"] = match.group(1)
            width, spacing = match.group(2).split(), match.group(3).split()
            rule["width"] = {width[i]: float(width[i + 1]) for i in range(0, len(width), 2)}
            rule["spacing"] = {spacing[i]: float(spacing[i + 1]) for i in range(0, len(spacing), 2)}
            continue
        raise Unparsed(f"{path}:{number}: {line}")
    if not rule["layers"] or not rule["name"]:
        raise Unparsed(f"{path}: no layers or no create_ndr line")
    for layer in rule["layers"]:
        if layer not in rule["width"] or layer not in rule["spacing"]:
            raise Unparsed(f"{path}: no width or spacing for {layer}")
    return rule


# CHECK

def check_trunk(name, info, design, lef, rule, defaults, neighbours, reach):
    net = design["nets"][name]
    dbu = design["dbu"]
    faults = []
    lengths = defaultdict(float)
    stub_length = 0.0
    widths = set()
    least_gap = None

    if not net["wires"]:
        faults.append(("routed", "no routed wire"))
    if net["rule"] != rule["name"]:
        faults.append(("rule", f"non-default rule {net['rule'] or 'none'}, {rule['name']} asked"))

    pins = []
    for instance, pin in net["connections"]:
        if instance == "PIN":
            pins += [box for _, box in design["pins"].get(pin, [])]
        else:
            pins += [box for _, box in instance_pin_shapes(design, lef, instance, pin)]
    if not pins:
        faults.append(("access", "no pin shapes found for its cells"))

    def pin_distance(box):
        return min(rect_reach(box, pin) for pin in pins) / dbu if pins else math.inf

    # Wires at the rule's width on the trunk layers. A narrower piece that lies wholly inside one of them adds no
    # narrow metal (the router writes such pieces where a taper meets a wide wire's end), so it is not counted.
    full = defaultdict(list)
    for item in net["wires"]:
        if item[0] == "wire" and item[1] in rule["layers"] and not item[2] and not item[3]:
            width = wire_width(item, net, design, defaults)
            if width == round(rule["width"][item[1]] * dbu):
                full[item[1]].append(wire_box(item, width))

    def covered(layer, box):
        return any(f[0] <= box[0] and f[1] <= box[1] and box[2] <= f[2] and box[3] <= f[3] for f in full[layer])

    far_stubs = []
    for item in net["wires"]:
        kind, layer = item[0], item[1]
        if kind == "via":
            if any(l in defaults and l not in LOWER_LAYERS + rule["layers"] for l in via_layers(design, item[2])):
                faults.append(("layer", f"via {item[2]} at ({item[4] / dbu:.2f} {item[5] / dbu:.2f}) leaves the "
                                        "trunk layers"))
            continue
        if layer not in LOWER_LAYERS + rule["layers"]:
            faults.append(("layer", f"wire on {layer}"))
            continue
        if kind == "patch":
            distance = pin_distance(item[2])
            if distance > reach:
                far_stubs.append((distance, f"{layer} patch at ({item[2][0] / dbu:.2f} {item[2][1] / dbu:.2f})"))
            continue
        width = wire_width(item, net, design, defaults)
        box = wire_box(item, width)
        length = (abs(item[4][0] - item[5][0]) + abs(item[4][1] - item[5][1])) / dbu
        if layer in rule["layers"] and not item[2] and not item[3]:
            lengths[layer] += length
            widths.add(width / dbu)
            if abs(width - round(rule["width"][layer] * dbu)) > 0:
                faults.append(("width", f"{layer} wire {width / dbu:.3f} um wide, {rule['width'][layer]:.3f} asked"))
            gap = spacing_gap(box, layer, name, neighbours)
            if gap is not None and (least_gap is None or gap[0] < least_gap[0]):
                least_gap = (gap[0], layer, gap[1], box)
        elif covered(layer, box):
            continue
        else:
            stub_length += length
            distance = pin_distance(box)
            if distance > reach:
                taper = " taper" if item[2] or item[3] else ""
                far_stubs.append((distance, f"{layer}{taper} wire ({item[4][0] / dbu:.2f} {item[4][1] / dbu:.2f}) "
                                            f"to ({item[5][0] / dbu:.2f} {item[5][1] / dbu:.2f})"))
    if far_stubs:
        distance, where = max(far_stubs)
        faults.append(("access", f"{len(far_stubs)} wires off the trunk layers or below the rule's width reach more "
                                 f"than {reach:g} um from a pin, the farthest {distance:.1f} um: {where}"))
    if least_gap is not None:
        gap, layer, other, box = least_gap
        asked = rule["spacing"][layer]
        if gap < asked - 0.5 / dbu:
            faults.append(("spacing", f"{layer} wire at ({box[0] / dbu:.2f} {box[1] / dbu:.2f}) is {gap:.3f} um "
                                      f"from {unescape(other)}, {asked:.3f} asked"))
    return {"name": name, "root": info["root"], "level": info["level"], "loads": info["tree_loads"],
            "lengths": dict(lengths), "stub": stub_length, "widths": sorted(widths),
            "gap": least_gap[0] if least_gap else None, "faults": faults}


def spacing_gap(box, layer, name, neighbours):
    # Least edge distance from a trunk wire to another net's shape or an obstruction on its layer, within the window.
    size, window = neighbours["bucket"], neighbours["window"]
    grown = (box[0] - window, box[1] - window, box[2] + window, box[3] + window)
    best = None
    for bx in range(grown[0] // size, grown[2] // size + 1):
        for by in range(grown[1] // size, grown[3] // size + 1):
            for owner, other in neighbours["shapes"].get((layer, bx, by), ()):
                if owner == name:
                    continue
                gap2 = rect_gap2(box, other)
                if best is None or gap2 < best[0]:
                    best = (gap2, owner)
    if best is None:
        return None
    return (math.sqrt(best[0]) / neighbours["dbu"], best[1])


def index_neighbours(design, lef, layers, defaults, window):
    dbu = design["dbu"]
    size = round(BUCKET_UM * dbu)
    shapes = defaultdict(list)

    def add(owner, layer, box):
        if layer not in layers:
            return
        for bx in range(box[0] // size, box[2] // size + 1):
            for by in range(box[1] // size, box[3] // size + 1):
                shapes[(layer, bx, by)].append((owner, box))

    for name, net in design["nets"].items():
        for layer, box in net_shapes(net, design, defaults):
            add(name, layer, box)
    for special in design["special"]:
        for layer, box in special["shapes"]:
            add(special["name"], layer, box)
    for name, pin_shapes in design["pins"].items():
        net = next((n for n, v in design["nets"].items() if ("PIN", name) in v["connections"]), name)
        for layer, box in pin_shapes:
            add(net, layer, box)
    for instance, (master, place) in design["components"].items():
        macro = lef["macros"].get(master)
        if macro is None or place is None:
            continue
        if not any(layer in layers for layer, _ in macro["obs"]) and not any(
                layer in layers for pin in macro["pins"].values() for layer, _ in pin["shapes"]):
            continue
        width, height = (round(v * dbu) for v in macro["size"])
        x, y, orient = place
        for layer, box in macro["obs"]:
            box = tuple(round(v * dbu) for v in box)
            add(f"obstruction of {instance}", layer, shift(orient_rect(box, orient, width, height), x, y))
        for pin in macro["pins"]:
            for layer, box in instance_pin_shapes(design, lef, instance, pin):
                add(f"pin {instance}/{pin}", layer, box)
    return {"shapes": shapes, "bucket": size, "window": window, "dbu": dbu}


def report_lines(design, rule, results, leaves, problems, reach):
    lines = [f"Clock trunks of {design['design']}", ""]
    lines.append(f"Rule {rule['name']}: " + ", ".join(
        f"{layer} {rule['width'][layer]:g} um wide, {rule['spacing'][layer]:g} um apart" for layer in rule["layers"]))
    lines.append(f"Pin access: vias up to {rule['layers'][-1]} anywhere; taper wires, patches and wires on "
                 f"{', '.join(LOWER_LAYERS)} wholly within {reach:g} um of a pin shape of the net")
    lines.append(f"Trunk nets {len(results)}, leaf nets {len(leaves)}")
    lines.append("")
    header = f"{'net':40} {'root':5} {'level':>5} {'loads':>5} {'layers':24} {'width um':>9} {'length um':>10} " \
             f"{'access um':>9} {'gap um':>7}  verdict"
    lines.append(header)
    lines.append("-" * len(header))
    for result in sorted(results, key=lambda r: (r["root"], r["level"], r["name"])):
        layers = " ".join(f"{layer}:{length:.1f}" for layer, length in sorted(result["lengths"].items()))
        widths = "/".join(f"{w:.2f}" for w in result["widths"]) or "-"
        total = sum(result["lengths"].values())
        gap = f"{result['gap']:.3f}" if result["gap"] is not None else "-"
        verdict = "ok" if not result["faults"] else "FAIL"
        lines.append(f"{unescape(result['name']):40} {result['root']:5} {result['level']:5d} {result['loads']:5d} "
                     f"{layers or '-':24} {widths:>9} {total:10.1f} {result['stub']:9.2f} {gap:>7}  {verdict}")
    faults = [(r["name"], tag, text) for r in results for tag, text in r["faults"]]
    if faults or problems:
        lines.append("")
        lines.append("Faults")
        lines += [f"  {problem}" for problem in problems]
        lines += [f"  {tag} {unescape(name)}: {text}" for name, tag, text in faults]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Clock trunk layers, width and spacing in a routed DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--rule", default="build/grade/trunk_rule.tcl")
    parser.add_argument("--lef", action="append", default=[], help="cell or block LEF beyond the kit's")
    parser.add_argument("--clock", action="append", default=[], help="clock port; default clk")
    parser.add_argument("--block", action="append", default=[], help="hardened block whose clock pin is a tree load")
    parser.add_argument("--reach", type=float, default=REACH_UM)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    clocks = args.clock or ["clk"]

    try:
        for path in [args.def_path, args.rule, TECH_LEF, CELL_LEF, SRAM_LEF] + args.lef:
            if not os.path.isfile(path):
                raise Unparsed(f"missing input {path}")
        rule = read_rule(args.rule)
        lef = {"layers": {}, "vias": {}, "macros": {}}
        for path in [TECH_LEF, CELL_LEF, SRAM_LEF] + args.lef:
            read_lef(path, lef)
        routing = {n: l for n, l in lef["layers"].items() if l["type"] == "ROUTING"}
        design = read_def(args.def_path, lef)
        dbu = design["dbu"]
        defaults = {name: round(layer["width"] * dbu) for name, layer in routing.items()}

        problems = []
        for layer in rule["layers"]:
            minimum = routing[layer]
            if abs(rule["width"][layer] - 2 * minimum["width"]) > 1e-6:
                problems.append(f"rule width on {layer} is {rule['width'][layer]:g} um, not twice {minimum['width']:g}")
            if abs(rule["spacing"][layer] - 2 * minimum["spacing"]) > 1e-6:
                problems.append(f"rule spacing on {layer} is {rule['spacing'][layer]:g} um, not twice "
                                f"{minimum['spacing']:g}")
            written = design["rules"].get(rule["name"], {}).get(layer, {})
            if written.get("WIDTH") != round(rule["width"][layer] * dbu) or \
                    written.get("SPACING") != round(rule["spacing"][layer] * dbu):
                problems.append(f"the DEF's rule {rule['name']} on {layer} is {written or 'missing'}, "
                                f"not the grade's width and spacing")

        trunk, leaves, tree_problems = clock_network(design, lef, clocks, set(args.block))
        problems += tree_problems
        if not trunk:
            problems.append("no trunk net found under " + ", ".join(clocks))
        window = round(max(rule["spacing"].values()) * dbu) + 1
        neighbours = index_neighbours(design, lef, set(rule["layers"]), defaults, window)
        results = [check_trunk(name, info, design, lef, rule, defaults, neighbours, args.reach)
                   for name, info in trunk.items()]
    except (Unparsed, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL trunk_report: could not read the inputs: {type(error).__name__}: {error}")
        return 1

    lines = report_lines(design, rule, results, leaves, problems, args.reach)
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    failed = [r for r in results if r["faults"]]
    for result in failed[:10]:
        for tag, text in result["faults"]:
            print(f"FAIL {tag} {unescape(result['name'])}: {text}")
    if len(failed) > 10:
        print(f"  {len(failed) - 10} more failing nets are listed in the report")
    for problem in problems:
        print(f"FAIL design: {problem}")
    total = sum(sum(r["lengths"].values()) for r in results)
    summary = f"{design['design']}: {len(results)} trunk nets, {total:.0f} um on {'/'.join(rule['layers'])}, " \
              f"{len(failed)} failing; report {args.report}"
    if failed or problems:
        print(f"FAIL trunk_report {summary}")
        return 1
    print(f"PASS trunk_report {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
