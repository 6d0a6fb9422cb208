#!/usr/bin/env python3
import argparse
import csv
import glob
import math
import os
import sys
from collections import defaultdict

from layout import CELL_LEF, SRAM_LEF, TECH_LEF, Unparsed, instance_pin_shapes, read_def, read_lef, shift

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
           "Node1 Y location", "Current"]
LIMIT_COLUMNS = ["layer", "type", "lef_limit", "allowed", "unit"]
TOLERANCE = 5                    # database units a node may lie outside the wire it belongs to
VIA_REACH_UM = 5.0               # from a via resistor's nodes to the via array it stands for
BUCKET = 10000


class ShapeIndex:
    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, key, box, payload):
        for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                self.buckets[(key, bx, by)].append((box, payload))

    def holding(self, key, x, y):
        found = []
        for box, payload in self.buckets.get((key, x // BUCKET, y // BUCKET), ()):
            if box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE:
                found.append((box, payload))
        return found

    def near(self, key, x, y, reach):
        found = {}
        for bx in range((x - reach) // BUCKET, (x + reach) // BUCKET + 1):
            for by in range((y - reach) // BUCKET, (y + reach) // BUCKET + 1):
                for box, payload in self.buckets.get((key, bx, by), ()):
                    dx = max(0, box[0] - x, x - box[2])
                    dy = max(0, box[1] - y, y - box[3])
                    distance = (dx * dx + dy * dy) ** 0.5
                    if distance <= reach and (box, payload) not in found or distance < found.get((box, payload), reach):
                        found[(box, payload)] = distance
        return found


def read_limits(path):
    limits = {}
    with open(path) as table:
        rows = list(csv.reader(table))
    if not rows or rows[0] != LIMIT_COLUMNS:
        raise Unparsed(f"{path}: header {rows[0] if rows else 'missing'}, {LIMIT_COLUMNS} expected")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 5 or row[1] not in ("routing", "cut") or row[4] != ("mA/cut" if row[1] == "cut" else "mA/um"):
            raise Unparsed(f"{path}:{number}: {','.join(row)}")
        limits[row[0]] = (row[1], float(row[3]))
    if not limits:
        raise Unparsed(f"{path}: no limits")
    return limits


def cut_between(lef):
    # The cut layer between each pair of adjacent routing layers, in the technology LEF's order.
    order = [(name, layer["type"]) for name, layer in lef["layers"].items() if layer["type"] in ("ROUTING", "CUT")]
    between = {}
    for index in range(1, len(order) - 1):
        below, cut, above = order[index - 1], order[index], order[index + 1]
        if cut[1] == "CUT" and below[1] == "ROUTING" and above[1] == "ROUTING":
            between[frozenset((below[0], above[0]))] = cut[0]
    return between


def supply_index(design, lef, net):
    wires, vias = ShapeIndex(), ShapeIndex()
    for layer, box in net["wires"]:
        wires.add(layer, box, "wire")
    pin_names = {pin for instance, pin in net["connections"] if instance == "*"}
    for instance, pin in net["connections"]:
        if instance not in ("*", "PIN"):
            for layer, box in instance_pin_shapes(design, lef, instance, pin):
                wires.add(layer, box, f"pin {instance}/{pin}")
    for instance, (master, place) in design["components"].items():
        macro = lef["macros"].get(master)
        if macro is None or place is None:
            continue
        for pin in pin_names & set(macro["pins"]):
            for layer, box in instance_pin_shapes(design, lef, instance, pin):
                wires.add(layer, box, f"pin {master}/{pin}")
    for name, x, y in net["vias"]:
        shapes = design["vias"][name]
        layers = frozenset(layer for layer, _ in shapes)
        footprint = (min(b[0] for _, b in shapes), min(b[1] for _, b in shapes),
                     max(b[2] for _, b in shapes), max(b[3] for _, b in shapes))
        vias.add(layers, shift(footprint, x, y), (name, design["via_cuts"].get(name)))
    return wires, vias


def segment_width(wires, layer, start, end):
    # The narrower side of the widest shape that holds both ends of a segment, which is its width wherever it runs
    # along a wire and errs low elsewhere. A link between two shapes, such as a rail and a cell's pin, takes the
    # narrower of the two.
    at_start = [box for box, _ in wires.holding(layer, *start)]
    at_end = [box for box, _ in wires.holding(layer, *end)]
    if not at_start or not at_end:
        return None
    common = [box for box in at_start if box in at_end]
    if common:
        return max(min(box[2] - box[0], box[3] - box[1]) for box in common)
    return min(max(min(box[2] - box[0], box[3] - box[1]) for box in shapes) for shapes in (at_start, at_end))


def via_cuts(vias, layers, start, end, reach):
    # The grid's nodes on either side of a via array may stand off it. A via resistor takes the array of its two layers
    # nearest to its ends, within the reach, and the smaller cut count where two arrays are equally near.
    distances = defaultdict(float)
    for point in (start, end):
        for key, distance in vias.near(layers, *point, reach).items():
            distances[key] += distance
    matched = [(distance, payload[1]) for (box, payload), distance in distances.items() if payload[1]]
    if not matched:
        return None
    nearest = min(distance for distance, _ in matched)
    return min(cuts for distance, cuts in matched if distance == nearest)


def check_net(path, net_name, design, lef, limits, between):
    dbu = design["dbu"]
    nets = [n for n in design["special"] if n["name"] == net_name]
    if len(nets) != 1:
        raise Unparsed(f"{path}: net {net_name} is not a special net of the DEF")
    wires, vias = supply_index(design, lef, nets[0])
    worst, items = {}, defaultdict(int)
    unmatched, count = [], 0
    with open(path) as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header != COLUMNS:
            raise Unparsed(f"{path}: header {header}, {COLUMNS} expected")
        for number, row in enumerate(reader, 2):
            if len(row) != 7:
                raise Unparsed(f"{path}:{number}: {','.join(row)}")
            try:
                start = (round(float(row[1]) * dbu), round(float(row[2]) * dbu))
                end = (round(float(row[4]) * dbu), round(float(row[5]) * dbu))
                current = abs(float(row[6])) * 1000.0
            except ValueError:
                raise Unparsed(f"{path}:{number}: {','.join(row)}")
            if not math.isfinite(current):
                raise Unparsed(f"{path}:{number}: {','.join(row)}")
            count += 1
            if row[0] == row[3]:
                layer = row[0]
                width = segment_width(wires, layer, start, end)
                if width is None:
                    unmatched.append(f"{layer} segment {row[1]} {row[2]} to {row[4]} {row[5]} lies in no shape")
                    continue
                density, unit, where = current / (width / dbu), "mA/um", f"{width / dbu:.2f} um wide"
            else:
                layer = between.get(frozenset((row[0], row[3])))
                if layer is None:
                    raise Unparsed(f"{path}:{number}: no cut layer between {row[0]} and {row[3]}")
                cuts = via_cuts(vias, frozenset((row[0], row[3])), start, end, round(VIA_REACH_UM * dbu))
                if cuts is None:
                    unmatched.append(f"{layer} from {row[1]} {row[2]} to {row[4]} {row[5]} matches no via of the DEF")
                    continue
                density, unit, where = current / cuts, "mA/cut", f"{cuts} cuts"
            if layer not in limits:
                raise Unparsed(f"{path}:{number}: no limit for {layer}")
            ratio = density / limits[layer][1]
            items[layer] += 1
            if layer not in worst or ratio > worst[layer]["ratio"]:
                worst[layer] = {"ratio": ratio, "density": density, "unit": unit, "current": current,
                                "where": f"({row[1]} {row[2]}) {where}"}
    if count == 0:
        raise Unparsed(f"{path}: no segments")
    for layer in worst:
        worst[layer]["count"] = items[layer]
    return worst, unmatched, count


def main():
    parser = argparse.ArgumentParser(description="Supply grid current against the grade's current density limits.")
    parser.add_argument("--ir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--def", dest="def_path", help="default: the run's layout/final.def")
    parser.add_argument("--limits", default="build/grade/current_limits.csv")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    def_path = args.def_path or os.path.join(os.path.dirname(os.path.normpath(args.ir)), "layout", "final.def")

    lines, problems, ratios = [], [], [0.0]
    try:
        files = sorted(glob.glob(os.path.join(args.ir, "*.current.csv")))
        if not files:
            raise Unparsed(f"no *.current.csv in {args.ir}")
        for path in [def_path, args.limits, TECH_LEF, CELL_LEF, SRAM_LEF] + args.lef:
            if not os.path.isfile(path):
                raise Unparsed(f"missing input {path}")
        limits = read_limits(args.limits)
        lef = {"layers": {}, "vias": {}, "macros": {}}
        for path in [TECH_LEF, CELL_LEF, SRAM_LEF] + args.lef:
            read_lef(path, lef)
        design = read_def(def_path, lef)
        between = cut_between(lef)

        lines += [f"Current density of {design['design']} from {args.ir}, widths and cuts from {def_path}",
                  f"Limits: {args.limits}", "",
                  f"{'net':5} {'layer':10} {'items':>7} {'worst':>10} {'unit':7} {'allowed':>8} {'ratio':>6}  where"]
        for path in files:
            net = os.path.basename(path)[:-len(".current.csv")]
            worst, unmatched, count = check_net(path, net, design, lef, limits, between)
            for layer in sorted(worst, key=lambda l: list(lef["layers"]).index(l)):
                entry = worst[layer]
                ratios.append(entry["ratio"])
                lines.append(f"{net:5} {layer:10} {entry['count']:7d} {entry['density']:10.4f} {entry['unit']:7} "
                             f"{limits[layer][1]:8.3g} {entry['ratio']:6.3f}  {entry['where']}")
                if entry["ratio"] > 1.0:
                    problems.append(f"{net} {layer}: {entry['density']:.4f} {entry['unit']} at {entry['where']}, "
                                    f"{limits[layer][1]:g} allowed")
            if unmatched:
                problems.append(f"{net}: {len(unmatched)} of {count} items could not be measured, such as "
                                f"{unmatched[0]}")
    except (Unparsed, OSError, ValueError, KeyError, StopIteration) as error:
        print(f"FAIL current_density: could not read the inputs: {type(error).__name__}: {error}")
        return 1

    lines += [""] + (["Faults"] + [f"  {p}" for p in problems] if problems else ["No faults"])
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    open(args.report, "w").write("\n".join(lines) + "\n")
    for problem in problems:
        print(f"FAIL {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"{verdict} current_density {design['design']}: worst ratio {max(ratios):.3f} of the allowed density; "
          f"report {args.report}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
