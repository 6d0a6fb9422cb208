#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

from layout import CELL_LEF, SRAM_LEF, Unparsed, instance_pin_shapes, lef_statements, read_def, read_lef, unescape

REACH = 200.0
SPREAD = 40.0
GATES = {"mux2_1": 1, "nand2_1": 2, "nor2_1": 2, "xor2_1": 1, "a21oi_1": 1, "o21ai_1": 1, "inv_1": 2, "buf_4": 1,
         "dlygate4sd3_1": 1, "antennanp": 2}
FLOP = "sdfrbp_1"
LANE_BLOCK = "rdc_lane"
SPARE = re.compile(r"^spare_g(\d+)_(.+)$")
REPEATER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
DATA_REPEATER = re.compile(r"^sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_1)$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap)")

results = []


def report(name, ok, detail):
    ok = bool(ok)
    results.append((ok, name, detail))
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def some(items, count=4):
    items = sorted(items)
    return ", ".join(items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


def members_of(flops):
    names = ["tielo", "tiehi"]
    for cell, count in GATES.items():
        names += [f"{cell}_{letter}" for letter in "ab"[:count]] if count > 1 else [cell]
    if flops:
        names += [f"{FLOP}_a", f"{FLOP}_b"]
    return names


def master_of(member):
    return "sg13g2_" + re.sub(r"_[ab]$", "", member)


# READERS

def lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        for _, words in lef_statements(path):
            if words[0] == "MACRO" and len(words) >= 2:
                macro = words[1]
            elif macro and words[0] == "CLASS":
                classes[macro] = " ".join(w for w in words[1:] if w != ";")
            elif macro and words[0] == "END" and words[1:2] == [macro]:
                macro = None
    return classes


class Netlist:
    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.dbu = design["dbu"]
        self.components = {unescape(n): (m, place, n) for n, (m, place) in design["components"].items()}
        self.nets = {}
        self.pin_net = {}
        self.drivers = {}
        self.ports = {}
        self.unknown = []
        self.doubled = []
        port_names = {unescape(p) for p in design["pins"]}
        for raw, net in design["nets"].items():
            name = unescape(raw)
            pairs = [(unescape(i), unescape(p)) for i, p in net["connections"]]
            self.nets[name] = pairs
            for inst, pin in pairs:
                if inst == "PIN":
                    if pin not in port_names:
                        self.unknown.append(f"port {pin}")
                    self.ports.setdefault(name, []).append(pin)
                    continue
                direction = self.direction(inst, pin)
                if direction is None:
                    self.unknown.append(f"{inst}/{pin}")
                    continue
                if (inst, pin) in self.pin_net:
                    self.doubled.append(f"{inst}/{pin}")
                self.pin_net[(inst, pin)] = name
                if direction == "OUTPUT":
                    self.drivers.setdefault(name, []).append((inst, pin))

    def master(self, inst):
        return self.components.get(inst, (None,))[0]

    def macro(self, inst):
        return self.lef["macros"].get(self.master(inst))

    def direction(self, inst, pin):
        macro = self.macro(inst)
        if macro is None or pin not in macro["pins"]:
            return None
        return macro["pins"][pin]["direction"]

    def centre(self, inst):
        master, place, _ = self.components[inst]
        macro = self.lef["macros"].get(master)
        if place is None or macro is None or macro["size"] is None:
            return None
        width, height = macro["size"]
        x, y, orient = place
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x / self.dbu + width / 2, y / self.dbu + height / 2)

    def area(self, inst):
        macro = self.macro(inst)
        return macro["size"][0] * macro["size"][1]

    def pin_centre(self, inst, pin):
        shapes = instance_pin_shapes(self.design, self.lef, self.components[inst][2], pin)
        if not shapes:
            return None
        boxes = [box for _, box in shapes]
        return ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2 / self.dbu,
                (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2 / self.dbu)

    def port_net(self, port):
        return next((net for net, ports in self.ports.items() if port in ports), None)

    def trace_back(self, net, step):
        # The nets from the pin back to a port or to the first cell that step does not pass; the stop is None at a
        # port, else a text naming the cell or the fault.
        path = [net]
        for _ in range(512):
            if net in self.ports:
                return path, None
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return path, f"{net} has {len(drivers)} drivers"
            inst, _ = drivers[0]
            master = self.master(inst)
            entry = step(master)
            if entry is None:
                return path, f"{inst} ({master})"
            net = self.pin_net.get((inst, entry))
            if net is None:
                return path, f"{inst}/{entry} is open"
            path.append(net)
        return path, f"{net}: no port within 512 stages"

    def inverted(self, path):
        return sum(1 for net in path[:-1] if self.master(self.drivers[net][0][0]).startswith("sg13g2_inv_")) % 2 == 1


def clock_step(master):
    return "A" if REPEATER.match(master) else None


# Hold repair puts delay cells into data paths such as the chains and the reset and scan-enable trees.
def data_step(master):
    return "A" if DATA_REPEATER.match(master) else None


def domain_step(master):
    if REPEATER.match(master):
        return "A"
    return "CLK" if CLOCK_GATE.match(master) else None


# GROUPS

def find_groups(netlist):
    groups = {}
    for inst in netlist.components:
        match = SPARE.match(inst)
        if match:
            groups.setdefault(int(match.group(1)), {})[match.group(2)] = inst
    return groups


def group_name(index):
    return f"spare_g{index:02d}"


def group_of(text):
    return int(re.match(r"^spare_g(\d+)", text).group(1))


def stop_master(stop):
    return stop.split(" (")[-1].rstrip(")") if stop else ""


def top_regions(netlist):
    boxes = []
    for inst, (master, place, _) in netlist.components.items():
        if master == LANE_BLOCK and place is not None:
            width, height = netlist.lef["macros"][master]["size"]
            x, y = place[0] / netlist.dbu, place[1] / netlist.dbu
            boxes.append((inst, (x, y, x + width, y + height)))
    if not boxes:
        return None
    return {"lanes": sorted(boxes), "west": min(b[0] for _, b in boxes), "east": max(b[2] for _, b in boxes),
            "north": max(b[3] for _, b in boxes)}


def region_of(point, regions):
    x, y = point
    if y > regions["north"]:
        return "north"
    if x < regions["west"]:
        return "west"
    if x > regions["east"]:
        return "east"
    return None


def afe_clusters(netlist, regions, stage, clk_net, spare_flops):
    # Lane name to (low, high) of its cluster's registers, and the rule that files a spare flop under a lane.
    lanes = {}
    for inst, _ in regions["lanes"]:
        point = netlist.pin_centre(inst, "clk")
        if point is None:
            raise Unparsed(f"no clk pin on {inst} in the lane LEF")
        lanes[inst] = point[1]
    heights = {}

    def grow(lane, inst):
        y = netlist.centre(inst)[1]
        low, high = heights.get(lane, (y, y))
        heights[lane] = (min(low, y), max(high, y))

    if stage == "placed":
        def filed(inst, pin):
            y = netlist.pin_centre(inst, pin)[1]
            return min(lanes, key=lambda lane: abs(lanes[lane] - y))

        for inst, pin in netlist.nets.get(clk_net, []):
            if inst == "PIN" or inst in spare_flops or netlist.master(inst) == LANE_BLOCK:
                continue
            if netlist.direction(inst, pin) != "INPUT" or netlist.pin_centre(inst, pin)[0] >= regions["west"]:
                continue
            grow(filed(inst, pin), inst)
        return heights, lambda inst, path: filed(inst, "CLK")

    leaves = {f"clk_afe_{lane}": lane for lane in lanes}
    missing = [net for net in leaves if net not in netlist.nets]
    if missing:
        raise Unparsed(f"no AFE leaf net {', '.join(missing)} in the final DEF")

    def under(path):
        return next((leaves[net] for net in path if net in leaves), None)

    for inst in netlist.components:
        if inst in spare_flops or (inst, "CLK") not in netlist.pin_net:
            continue
        lane = under(netlist.trace_back(netlist.pin_net[(inst, "CLK")], clock_step)[0])
        if lane:
            grow(lane, inst)
    return heights, lambda inst, path: under(path)


# SCAN CHAINS

def next_stages(netlist, net, scan_cells):
    # The chain elements that a net reaches through buffers and inverters, and every other load on the way.
    found, others, queue, seen = [], [], [net], set()
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in netlist.ports.get(current, []):
            if port.startswith("scan_out["):
                found.append(("PIN", port))
        for inst, pin in netlist.nets.get(current, []):
            if inst == "PIN" or netlist.direction(inst, pin) != "INPUT":
                continue
            master = netlist.master(inst)
            if pin == "SCD" and inst in scan_cells:
                found.append((inst, pin))
            elif master == LANE_BLOCK and pin.startswith("scan_in["):
                found.append((inst, pin))
            elif pin == "A" and DATA_REPEATER.match(master):
                output = (inst, "Y" if master.startswith("sg13g2_inv_") else "X")
                if output in netlist.pin_net:
                    queue.append(netlist.pin_net[output])
            else:
                others.append(f"{inst}/{pin}")
    return found, others


def trace_chains(netlist, scan_cells):
    chains, problems = {}, []
    inputs = sorted((p for ports in netlist.ports.values() for p in ports if re.match(r"^scan_in\[\d+\]$", p)),
                    key=lambda p: int(p[8:-1]))
    for port in inputs:
        index = port[8:-1]
        net = netlist.port_net(port)
        members, lanes = [], []
        while True:
            found, _ = next_stages(netlist, net, scan_cells)
            if len(found) != 1:
                problems.append(f"chain {index} branches or stops after {len(members)} flops ({len(found)} ways on)")
                break
            inst, pin = found[0]
            if inst == "PIN":
                if pin != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends on {pin}")
                break
            if pin.startswith("scan_in["):
                if pin != f"scan_in[{index}]" or inst in lanes:
                    problems.append(f"chain {index} enters {inst}/{pin}")
                    break
                lanes.append(inst)
                net = netlist.pin_net.get((inst, f"scan_out[{index}]"))
            else:
                if inst in members:
                    problems.append(f"chain {index} loops at {inst}")
                    break
                members.append(inst)
                net = netlist.pin_net.get((inst, "Q"))
            if net is None:
                problems.append(f"chain {index} stops at {inst}, whose output is open")
                break
        chains[index] = (members, lanes)
    if not inputs:
        problems.append("no scan_in port")
    return chains, problems


# USED SPARES
# The list that the ECO's spare assignment writes (group, spare cell, patch instance) and the patch netlist with the
# diodes that the assignment took, each an antenna cell of the patch on its net.

def read_used(path):
    used = {}
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) < 3 or not re.match(r"^g\d+$", words[0]):
            raise Unparsed(f"{path}:{number}: unparsed line '{line.strip()}'")
        inst, cell = words[1], " ".join(words[2:])
        match = SPARE.match(inst)
        if not match or int(match.group(1)) != int(words[0][1:]):
            raise Unparsed(f"{path}:{number}: {inst} is no spare of group {words[0]}")
        if inst in used:
            raise Unparsed(f"{path}:{number}: {inst} is listed twice")
        used[inst] = cell
    if not used:
        raise Unparsed(f"{path} lists no spare")
    return used


def patch_name(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def read_patch(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    body = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;(.*)\bendmodule\b", text, re.S)
    if not body:
        raise Unparsed(f"{path}: no module")
    patch = {"inputs": set(), "outputs": set(), "cells": {}, "assigns": {}}
    for statement in body.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "wire"):
            names = [patch_name(n) for n in re.findall(r"\\\S+\s|[^\s,]+", words[1] + " ")]
            if any(n.startswith("[") for n in names):
                raise Unparsed(f"{path}: bus declaration '{statement[:60]}'")
            if words[0] != "wire":
                patch[words[0] + "s"].update(names)
            continue
        assign = re.match(r"^assign\s+(\\\S+\s|\S+?)\s*=\s*(\\\S+|\S+)$", statement)
        if words[0] == "assign":
            if not assign:
                raise Unparsed(f"{path}: unparsed '{statement[:60]}'")
            patch["assigns"][patch_name(assign.group(1))] = patch_name(assign.group(2))
            continue
        cell = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not cell:
            raise Unparsed(f"{path}: unparsed '{statement[:60]}'")
        pins = {pin: patch_name(net) for pin, net in
                re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", cell.group(3))}
        patch["cells"][patch_name(cell.group(2))] = (cell.group(1), pins)
    return patch


def check_used(netlist, groups, table, used):
    # Returns each used spare with the pins that the patch owns; every other pin is checked as an unused spare's.
    listed, patch = used
    members = {inst for group in groups.values() for inst in group.values()}
    faults, taken = [], {}
    unknown = sorted(inst for inst in listed if inst not in members)
    spare_of = {cell: inst for inst, cell in listed.items()}
    unlisted = sorted(set(patch["cells"]) - set(spare_of))
    strangers = sorted(cell for cell in spare_of if cell not in patch["cells"])
    for name in unknown:
        faults.append(f"{name} is no spare of this DEF")
    for name in unlisted:
        faults.append(f"patch cell {name} is on no listed spare")
    for name in strangers:
        faults.append(f"listed {name} is no cell of the patch")

    # Patch nets as the DEF's nets: an input of the patch keeps its name, any other net is the one its patch driver's
    # spare drives.
    drivers = {}
    for name, (master, pins) in patch["cells"].items():
        macro = netlist.lef["macros"].get(master)
        if macro is None:
            raise Unparsed(f"patch cell {name} is a {master}, which the LEFs lack")
        for pin, net in pins.items():
            if macro["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (name, pin)

    def def_net(net):
        if net in patch["inputs"]:
            return net if net in netlist.nets else None
        if net in patch["assigns"]:
            return def_net(patch["assigns"][net])
        if net in drivers and drivers[net][0] in spare_of:
            return netlist.pin_net.get((spare_of[drivers[net][0]], drivers[net][1]))
        return None

    for name, (master, pins) in sorted(patch["cells"].items()):
        inst = spare_of.get(name)
        if inst is None or inst not in members:
            continue
        group = group_of(inst)
        tie_net = f"{group_name(group)}_lo"
        if netlist.master(inst) != master:
            faults.append(f"{inst} is {netlist.master(inst)}, the patch's {name} a {master}")
            continue
        owned = set()
        for pin, net in sorted(pins.items()):
            if master.endswith(FLOP) and pin in ("CLK", "RESET_B"):
                continue
            owned.add(pin)
            actual = netlist.pin_net.get((inst, pin))
            direction = netlist.direction(inst, pin)
            if actual == tie_net:
                faults.append(f"{inst}/{pin} on its tie net {tie_net}, the patch's {name}/{pin} on {net}")
                continue
            if direction == "OUTPUT":
                if actual is None:
                    faults.append(f"{inst}/{pin} open, the patch's {name}/{pin} drives {net}")
                    continue
                if netlist.drivers.get(actual) != [(inst, pin)]:
                    faults.append(f"{actual} from {inst}/{pin} has drivers "
                                  + ", ".join(f"{i}/{p}" for i, p in netlist.drivers.get(actual, [])))
                sinks = [(patch_cell, sink_pin) for patch_cell, (_, sink_pins) in patch["cells"].items()
                         for sink_pin, sink_net in sink_pins.items()
                         if sink_net == net and (patch_cell, sink_pin) != (name, pin)]
                cut = [net] if net in patch["outputs"] else []
                cut += [port for port, source in patch["assigns"].items() if source == net]
                wanted = {(spare_of.get(cell), sink_pin) for cell, sink_pin in sinks}
                wanted |= {tuple(port.rsplit("/", 1)) for port in cut}
                loads = {(i, p) for i, p in netlist.nets[actual]
                         if i != "PIN" and netlist.direction(i, p) == "INPUT"}
                lacking = sorted(f"{i}/{p}" for i, p in wanted - loads)
                if lacking:
                    faults.append(f"{inst}/{pin} on {actual} does not reach {some(lacking, 3)}")
                extra = sorted(f"{i}/{p}" for i, p in loads - wanted)
                if extra and not master.endswith(FLOP):
                    faults.append(f"{inst}/{pin} on {actual} also reaches {some(extra, 3)}, beyond the patch")
            else:
                target = def_net(net)
                if target is None:
                    faults.append(f"{inst}/{pin}: the patch's net {net} has no net in the DEF")
                elif actual != target:
                    faults.append(f"{inst}/{pin} on {actual or 'no net'}, the patch's {name}/{pin} on {target}")
        taken[inst] = owned

        if master.endswith(FLOP):
            clock = netlist.pin_net.get((inst, "CLK"))
            path, stop = netlist.trace_back(clock, clock_step) if clock else ([], "CLK open")
            if stop or pins.get("CLK") not in netlist.ports.get(path[-1], []):
                faults.append(f"{inst}/CLK from {stop or path[-1]}, the patch's {name} on {pins.get('CLK')}")
            reset = netlist.pin_net.get((inst, "RESET_B"))
            path, stop = netlist.trace_back(reset, data_step) if reset else ([], "RESET_B open")
            wanted = pins.get("RESET_B")
            if wanted not in netlist.nets:
                faults.append(f"{inst}/RESET_B: the patch's {name} takes {wanted}, which the DEF lacks")
            elif not path or TIE.match(stop_master(stop)):
                faults.append(f"{inst}/RESET_B from {stop}")
            else:
                # The reset trees end at the test-mode mux, so the two roots are compared wherever they stop.
                wanted_path, _ = netlist.trace_back(wanted, data_step)
                if (path[-1], netlist.inverted(path)) != (wanted_path[-1], netlist.inverted(wanted_path)):
                    faults.append(f"{inst}/RESET_B from {path[-1]}, the patch's {name} on {wanted} from "
                                  f"{wanted_path[-1]}")

    report("used", not faults, f"{len(listed)} listed spares against the patch's {len(patch['cells'])} cells, "
           f"{len(faults)} faults" + (f"; {'; '.join(faults[:4])}" if faults else "")
           + (f" and {len(faults) - 4} more" if len(faults) > 4 else ""))
    for fault in faults:
        match = re.search(r"spare_g(\d+)_", fault)
        if match and int(match.group(1)) in table:
            table[int(match.group(1))]["faults"].append("used")
    return taken


def spares_left(netlist, groups, taken):
    left = {}
    for index, members in groups.items():
        counts = Counter()
        for member, inst in members.items():
            if inst not in taken and not TIE.match(netlist.master(inst)):
                counts[netlist.master(inst).removeprefix("sg13g2_")] += 1
        left[index] = counts
    return left


# CHECKS

def check(netlist, level, stage, classes, used=None):
    components = netlist.components
    unknown_masters = sorted({m for m, _, _ in components.values() if m not in netlist.lef["macros"]})
    unplaced = [i for i, (_, place, _) in components.items() if place is None]
    report("netlist", not netlist.unknown and not unknown_masters and not netlist.doubled and not unplaced,
           f"{len(components)} components, {len(netlist.nets)} nets; {len(unknown_masters)} masters without LEF"
           + (f" ({some(unknown_masters)})" if unknown_masters else "")
           + f", {len(netlist.unknown)} connections to unknown pins"
           + (f" ({some(netlist.unknown)})" if netlist.unknown else "")
           + f", {len(netlist.doubled)} pins on two nets" + (f" ({some(netlist.doubled)})" if netlist.doubled else "")
           + f", {len(unplaced)} unplaced components" + (f" ({some(unplaced)})" if unplaced else ""))
    if unknown_masters or unplaced:
        return None

    groups = find_groups(netlist)
    report("spares", groups, f"{len(groups)} groups of spare cells")
    if not groups:
        return None
    indexes = sorted(groups)
    gaps = sorted(set(range(indexes[-1] + 1)) - set(indexes))
    report("numbering", not gaps, f"groups {group_name(indexes[0])} to {group_name(indexes[-1])}"
           + (f", missing {some(group_name(i) for i in gaps)}" if gaps else ""))

    for port in ["clk", "scan_en"] + (["pclk"] if level == "top" else []):
        if netlist.port_net(port) is None:
            raise Unparsed(f"no net on port {port}")
    clk_net = netlist.port_net("clk")
    spare_flops = {inst for members in groups.values() for m, inst in members.items() if m.startswith(FLOP)}

    # Group centres and regions
    table = {}
    for index, members in groups.items():
        points = [netlist.centre(inst) for inst in members.values()]
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        spread = max(abs(p[0] - centre[0]) + abs(p[1] - centre[1]) for p in points)
        table[index] = {"centre": centre, "spread": spread, "region": "lane", "faults": [], "flops": []}
    if level == "top":
        regions = top_regions(netlist)
        if regions is None:
            raise Unparsed(f"no {LANE_BLOCK} instance in the top DEF")
        heights, filed = afe_clusters(netlist, regions, stage, clk_net, spare_flops)
        outside = []
        for index, row in table.items():
            row["region"] = region_of(row["centre"], regions)
            if row["region"] is None:
                outside.append(group_name(index))
        report("region", not outside, f"lanes from x {regions['west']:.1f} to {regions['east']:.1f} um, north edge "
               f"{regions['north']:.1f} um; {len(outside)} groups over the lanes or their channels"
               + (f" ({some(outside)})" if outside else ""))
        report("afe clusters", heights, "; ".join(f"{lane} from {low:.1f} to {high:.1f} um"
                                                  for lane, (low, high) in sorted(heights.items())) or "none found")

    def holder(row):
        if level != "top" or row["region"] != "west":
            return None
        y = row["centre"][1]
        return next((lane for lane, (low, high) in sorted(heights.items()) if low <= y <= high), None)

    taken = check_used(netlist, groups, table, used) if used is not None else {}

    # Content
    faults = []
    for index, members in groups.items():
        row = table[index]
        expected = members_of(level == "lane" or row["region"] in ("north", "east") or holder(row) is not None)
        wrong = [f"{members[m]} is {netlist.master(members[m])}" for m in expected
                 if m in members and netlist.master(members[m]) != master_of(m)]
        lacking = [m for m in expected if m not in members]
        extra = [members[m] for m in members if m not in expected]
        if wrong or lacking or extra:
            text = "; ".join(part for part in [
                f"lacks {some(lacking)}" if lacking else "",
                f"holds {some(extra)} beyond its {len(expected)} cells" if extra else "",
                some(wrong) if wrong else ""] if part)
            row["faults"].append("content")
            faults.append(f"{group_name(index)} {text}")
    report("content", not faults, f"{len(groups) - len(faults)} of {len(groups)} groups hold their cells"
           + (f"; {'; '.join(faults[:4])}" if faults else "")
           + (f" and {len(faults) - 4} more" if len(faults) > 4 else ""))

    far = []
    for index, row in sorted(table.items()):
        if row["spread"] > SPREAD:
            row["faults"].append("compact")
            far.append(f"{group_name(index)} {row['spread']:.1f} um")
    report("compact", not far, f"every member within {SPREAD:g} um of its group's centre, widest "
           f"{max(row['spread'] for row in table.values()):.1f} um" + (f"; beyond: {some(far)}" if far else ""))

    # Tie, open and power pins
    tie_faults, open_faults, power_faults = [], [], []
    for index, members in groups.items():
        name = group_name(index)
        tie_net = f"{name}_lo"
        expected, powered = set(), set()
        if "tielo" in members:
            expected.add((members["tielo"], "L_LO"))
        for member, inst in members.items():
            macro = netlist.macro(inst)
            if macro is None:
                continue
            for pin, info in macro["pins"].items():
                use, direction = info["use"], info["direction"]
                if use in ("POWER", "GROUND"):
                    powered.add((inst, pin))
                    if (inst, pin) in netlist.pin_net:
                        power_faults.append(f"{inst}/{pin} on {netlist.pin_net[(inst, pin)]}")
                    continue
                if pin in taken.get(inst, ()):
                    continue
                if member.startswith(FLOP):
                    if pin == "D":
                        expected.add((inst, pin))
                    elif pin == "Q_N" and (inst, pin) in netlist.pin_net:
                        open_faults.append(f"{inst}/{pin} on {netlist.pin_net[(inst, pin)]}")
                    continue
                if direction == "INPUT" or member.startswith("antennanp"):
                    expected.add((inst, pin))
                elif member != "tielo" and (inst, pin) in netlist.pin_net:
                    open_faults.append(f"{inst}/{pin} on {netlist.pin_net[(inst, pin)]}")
        on_net = set(netlist.nets.get(tie_net, []))
        untied = sorted(f"{i}/{p}" + (f" on {netlist.pin_net[(i, p)]}" if (i, p) in netlist.pin_net else " open")
                        for i, p in expected - on_net)
        strays = sorted(f"{i}/{p}" for i, p in on_net - expected - powered)
        if tie_net not in netlist.nets or untied or strays:
            table[index]["faults"].append("tie")
            tie_faults.append(f"{tie_net}" + (" missing" if tie_net not in netlist.nets else "")
                              + (f": not on it {some(untied)}" if untied else "")
                              + (f": {len(strays)} other pins on it, such as {some(strays, 3)}" if strays else ""))
    report("tie", not tie_faults, f"{len(groups) - len(tie_faults)} of {len(groups)} tie nets hold the group's inputs "
           "and nothing else" + (f"; {'; '.join(tie_faults[:4])}" if tie_faults else ""))
    report("open", not open_faults, f"{len(open_faults)} gate or tie-high outputs on a net"
           + (f": {some(open_faults)}" if open_faults else ""))
    report("power pins", not power_faults, f"{len(power_faults)} power or ground pins of spare cells on signal nets"
           + (f", such as {some(power_faults, 3)}" if power_faults else ""))

    # Flop pins
    reset_roots = {}
    for inst, (master, _, _) in components.items():
        if inst in spare_flops or (inst, "CLK") not in netlist.pin_net or (inst, "RESET_B") not in netlist.pin_net:
            continue
        path, stop = netlist.trace_back(netlist.pin_net[(inst, "CLK")], domain_step)
        if stop is not None:
            continue
        domain = netlist.ports[path[-1]][0]
        path, stop = netlist.trace_back(netlist.pin_net[(inst, "RESET_B")], data_step)
        if TIE.match(stop_master(stop)):
            continue
        reset_roots.setdefault(domain, Counter())[(path[-1], netlist.inverted(path))] += 1

    enable_faults, reset_faults, clock_faults, leaf_faults = [], [], [], []
    for index, members in sorted(groups.items()):
        row = table[index]
        lane = holder(row)
        for member in sorted(m for m in members if m.startswith(FLOP)):
            inst = members[member]
            net = netlist.pin_net.get((inst, "SCE"))
            path, stop = netlist.trace_back(net, data_step) if net else ([], "SCE open")
            if stop or "scan_en" not in netlist.ports.get(path[-1], []):
                enable_faults.append(f"{inst}/SCE from {stop or path[-1]}")
            elif netlist.inverted(path):
                enable_faults.append(f"{inst}/SCE takes scan_en inverted")

            net = netlist.pin_net.get((inst, "CLK"))
            path, stop = netlist.trace_back(net, clock_step) if net else ([], "CLK open")
            root = None
            if stop:
                gated = CLOCK_GATE.match(stop_master(stop))
                clock_faults.append(f"{inst}/CLK {'gated by' if gated else 'from'} {stop}")
            else:
                root = next((p for p in netlist.ports[path[-1]] if p in ("clk", "pclk")), None)
                if root is None:
                    clock_faults.append(f"{inst}/CLK from port {netlist.ports[path[-1]][0]}")
                elif netlist.inverted(path):
                    clock_faults.append(f"{inst}/CLK takes {root} inverted")
            row["flops"].append((member, root or "?"))
            if lane is not None and root == "clk" and filed(inst, path) != lane:
                leaf_faults.append(f"{inst} of {group_name(index)} at y {row['centre'][1]:.1f} um is under the AFE "
                                   f"leaf of {filed(inst, path) or 'no lane'}, not of {lane}")

            domain = None
            if (inst, "CLK") in netlist.pin_net:
                clock_path, clock_stop = netlist.trace_back(netlist.pin_net[(inst, "CLK")], domain_step)
                domain = None if clock_stop else netlist.ports[clock_path[-1]][0]
            net = netlist.pin_net.get((inst, "RESET_B"))
            path, stop = netlist.trace_back(net, data_step) if net else ([], "RESET_B open")
            counts = reset_roots.get(domain, Counter())
            expected = counts.most_common(1)[0][0] if counts else None
            if TIE.match(stop_master(stop)):
                reset_faults.append(f"{inst}/RESET_B tied by {stop}")
            elif expected is None:
                reset_faults.append(f"{inst}/RESET_B: no reset found for the flops on {domain or 'its clock'}")
            elif (path[-1], netlist.inverted(path)) != expected:
                reset_faults.append(f"{inst}/RESET_B from {'inverted ' if netlist.inverted(path) else ''}{path[-1]}"
                                    + (f" ({stop})" if stop else "") + f", not {'inverted ' if expected[1] else ''}"
                                    f"{expected[0]} of its clock {domain}")

        clocks = sorted(root for _, root in row["flops"])
        wanted = {"lane": ["clk", "clk"], "east": ["clk", "clk"], "north": ["clk", "pclk"],
                  "west": ["clk", "clk"]}.get(row["region"])
        if row["flops"] and clocks != wanted:
            clock_faults.append(f"{group_name(index)} in the {row['region']} region has flops on "
                                f"{' and '.join(clocks)}, not {' and '.join(wanted)}")
    for faults, name in ((enable_faults, "scan enable"), (reset_faults, "reset"), (clock_faults, "clock")):
        for fault in faults:
            table[group_of(fault)]["faults"].append(name)
    report("scan enable", not enable_faults, f"{len(spare_flops) - len(enable_faults)} of {len(spare_flops)} spare "
           "flops take scan_en, through buffers, delay cells and inverter pairs"
           + (f"; {some(enable_faults)}" if enable_faults else ""))
    roots = []
    for domain, counts in sorted(reset_roots.items()):
        (net, inverted), number = counts.most_common(1)[0]
        roots.append(f"{domain}: {'inverted ' if inverted else ''}{net} ({number} of {sum(counts.values())} flops)")
    roots = ", ".join(roots)
    report("reset", not reset_faults, f"domain resets {roots or 'none found'}"
           + (f"; {some(reset_faults, 3)}" if reset_faults else ""))
    report("clock", not clock_faults, f"{len(spare_flops)} spare flops, ungated on clk or pclk by region"
           + (f"; {some(clock_faults, 3)}" if clock_faults else ""))
    if level == "top":
        report("afe leaf", not leaf_faults, f"west-column spare flops under the AFE cluster of their group's height "
               f"({'AFE leaf nets' if stage == 'final' else 'nearest lane clk pin'})"
               + (f"; {some(leaf_faults, 3)}" if leaf_faults else ""))

    # Scan chains
    scan_cells = {i for i in components if "SCD" in (netlist.macro(i) or {"pins": {}})["pins"]}
    chains, problems = trace_chains(netlist, scan_cells)
    seen = Counter(inst for members, _ in chains.values() for inst in members)
    loose = sorted(f for f in spare_flops if seen[f] == 0)
    twice = sorted(f for f in spare_flops if seen[f] > 1)
    leaking = []
    for inst in sorted(spare_flops):
        net = netlist.pin_net.get((inst, "Q"))
        found, others = next_stages(netlist, net, scan_cells) if net else ([], [])
        if len(found) != 1 or (others and inst not in taken):
            leaking.append(f"{inst}/Q reaches {len(found)} chain stages and {len(others)} other loads")
    report("chain", not problems and not loose and not twice and not leaking and chains,
           f"{len(chains)} chains, spare flops per chain "
           + " ".join(f"{k}:{sum(1 for m in members if m in spare_flops)}" for k, (members, _) in chains.items())
           + (f"; {'; '.join(problems[:3])}" if problems else "")
           + (f"; {len(loose)} spare flops on no chain ({some(loose)})" if loose else "")
           + (f"; on two chains: {some(twice)}" if twice else "")
           + (f"; {some(leaking, 3)}" if leaking else ""))
    for inst in loose + twice + leaking:
        table[group_of(inst)]["faults"].append("chain")

    # Spacing
    whole = {i: row["centre"] for i, row in table.items() if not {"content", "compact"} & set(row["faults"])}
    logic = [i for i, (m, _, _) in components.items()
             if classes.get(m) == "CORE" and not SPARE.match(i) and not NOT_LOGIC.match(m)]
    worst, worst_cell, worst_group, beyond = 0.0, None, None, 0
    for inst in logic:
        x, y = netlist.centre(inst)
        best, nearest = float("inf"), None
        for index, (gx, gy) in whole.items():
            distance = abs(gx - x) + abs(gy - y)
            if distance < best:
                best, nearest = distance, index
        if best > REACH:
            beyond += 1
        if best > worst:
            worst, worst_cell, worst_group = best, inst, nearest
    where = ""
    if worst_cell:
        x, y = netlist.centre(worst_cell)
        where = f"{worst_cell} at ({x:.1f}, {y:.1f})" + (f" to {group_name(worst_group)}" if worst_group is not None
                                                          else "")
    report("spacing", whole and not beyond, f"{len(whole)} whole groups of {len(groups)}; worst {worst:.1f} um, "
           f"{where}; {beyond} of {len(logic)} cells beyond {REACH:g} um")

    spares = [i for members in groups.values() for i in members.values()]
    logic_area = sum(netlist.area(i) for i in logic)
    spare_area = sum(netlist.area(i) for i in spares)
    return {"groups": groups, "table": table, "chains": chains, "spare_flops": spare_flops, "spares": spares,
            "left": spares_left(netlist, groups, taken) if used is not None else None, "taken": taken,
            "logic": len(logic), "logic_area": logic_area, "spare_area": spare_area, "worst": worst}


# REPORT

def write_report(path, title, facts):
    lines = [title, ""]
    if facts:
        lines.append(f"{'group':<10} {'region':<6} {'centre x':>9} {'centre y':>9} {'cells':>5} {'spread':>7}  "
                     f"{'flops':<24} faults")
        for index, row in sorted(facts["table"].items()):
            flops = " ".join(f"{m[-1]}:{root}" for m, root in sorted(row["flops"])) or "-"
            faults = ", ".join(sorted(set(row["faults"]))) or "-"
            lines.append(f"{group_name(index):<10} {row['region']:<6} {row['centre'][0]:>9.1f} "
                         f"{row['centre'][1]:>9.1f} {len(facts['groups'][index]):>5} {row['spread']:>7.1f}  "
                         f"{flops:<24} {faults}")
        lines += ["", f"{'chain':<6} {'flops':>6} {'spare':>6}  lanes passed"]
        for index, (members, lanes) in facts["chains"].items():
            lines.append(f"{index:<6} {len(members):>6} {sum(1 for m in members if m in facts['spare_flops']):>6}  "
                         f"{' '.join(lanes) or '-'}")
        lines.append("")
        if facts["left"] is not None:
            lines += [f"{'group':<10} {'used':>4} {'left':>4}  free cells by type"]
            for index, counts in sorted(facts["left"].items()):
                spent = sum(1 for inst in facts["taken"] if group_of(inst) == index)
                lines.append(f"{group_name(index):<10} {spent:>4} {sum(counts.values()):>4}  "
                             + " ".join(f"{cell} {count}" for cell, count in sorted(counts.items())))
            lines.append("")
    lines += [f"{'PASS' if ok else 'FAIL'} {name}: {detail}" for ok, name, detail in results]
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Spare-cell groups of one level's placed or final DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--stage", choices=["placed", "final"], required=True)
    parser.add_argument("--lef", action="append", default=[], help="block LEF beyond the kit's, the lane's at the top")
    parser.add_argument("--report", required=True)
    parser.add_argument("--used", help="spares that a patch has taken, as the ECO's spare assignment lists them")
    parser.add_argument("--patch", help="the patch netlist that the --used list was made from")
    args = parser.parse_args()
    if bool(args.used) != bool(args.patch):
        parser.error("--used and --patch go together")

    facts, title = None, f"spare_check {args.level} {args.stage}: {args.def_path}"
    try:
        lefs = [CELL_LEF, SRAM_LEF] + args.lef
        for path in [args.def_path] + lefs + ([args.used, args.patch] if args.used else []):
            if not os.path.isfile(path):
                raise Unparsed(f"missing input {path}")
        lef = {"layers": {}, "vias": {}, "macros": {}}
        for path in lefs:
            read_lef(path, lef)
        if args.level == "top" and LANE_BLOCK not in lef["macros"]:
            raise Unparsed(f"no {LANE_BLOCK} macro in {', '.join(args.lef) or 'the LEFs'}")
        used = (read_used(args.used), read_patch(args.patch)) if args.used else None
        netlist = Netlist(read_def(args.def_path, lef), lef)
        facts = check(netlist, args.level, args.stage, lef_classes(lefs), used)
    except (Unparsed, OSError, ValueError, KeyError, IndexError, TypeError) as error:
        report("spare_check", False, f"could not read the inputs: {type(error).__name__}: {error}")
        write_report(args.report, title, None)
        return 1

    ok = all(r[0] for r in results)
    if facts:
        summary = (f"{netlist.design['design']} {args.stage}: {len(facts['groups'])} groups, "
                   f"{len(facts['spares'])} spare cells, {len(facts['spare_flops'])} spare flops, "
                   f"{facts['logic']} cells of own logic; spares "
                   f"{100 * len(facts['spares']) / max(facts['logic'], 1):.2f}% by count, "
                   f"{100 * facts['spare_area'] / max(facts['logic_area'], 1e-9):.2f}% by area "
                   f"({facts['spare_area']:.0f} of {facts['logic_area']:.0f} um2); "
                   f"worst spacing {facts['worst']:.1f} um")
        if facts["left"] is not None:
            summary += (f"; {len(facts['taken'])} spares used in "
                        f"{len({group_of(inst) for inst in facts['taken']})} groups, "
                        f"{sum(sum(c.values()) for c in facts['left'].values())} left")
    else:
        summary = f"{netlist.design['design']} {args.stage}: the check stopped early"
        ok = False
    report("spare_check", ok, f"{summary}; report {args.report}")
    write_report(args.report, title, facts)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
