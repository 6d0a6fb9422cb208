#!/usr/bin/env python3
"""Changed fan-in cones between two synthesized netlists of one level, and the netlist patch that puts the new
cones into the routed database."""
import argparse
import hashlib
import math
import re
import sys
from collections import Counter, defaultdict

COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)

# Cells that end a cone: registers, latches, clock gates and blocks. Every other cell is combinational.
BOUNDARY = re.compile(r"^sg13g2_(s?dfrbp|dll|dlh|s?lgcp)|^(?!sg13g2_)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def lef_pins(paths):
    cells, cell, pin = {}, None, None
    for path in paths:
        for line in open(path):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                cell, pin = words[1], None
                cells[cell] = {}
            elif cell and words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif cell and pin and words[0] == "DIRECTION":
                cells[cell][pin] = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] in (pin, cell):
                if words[1] == pin:
                    pin = None
                else:
                    cell = None
    return cells


def split_top(text):
    return [item for item in text.split(",") if item.strip()]


class Netlist:
    def __init__(self, path, pins):
        self.ports = {}
        self.vectors = {}
        self.cells = {}                      # name -> (master, {pin: net})
        text = COMMENTS.sub("", open(path).read())
        match = re.search(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
        if not match:
            raise SystemExit(f"{path}: no module")
        for statement in match.group(3).split(";"):
            if not statement.strip():
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, _, high, low, names = declaration.groups()
                for item in names.split(","):
                    item = net_name(item)
                    if not item:
                        continue
                    if high is not None:
                        self.vectors[item] = (int(high), int(low))
                    if kind in ("input", "output", "inout"):
                        for bit in self.bits(item):
                            self.ports[bit] = kind
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise SystemExit(f"{path}: unparsed statement {statement.strip()[:80]}")
            master, name, body = instance.groups()
            if master not in pins:
                raise SystemExit(f"{path}: no LEF for {master}")
            connections = {}
            for pin, net in CONNECTION.findall(body):
                if not net:
                    continue
                if pin in pins[master]:
                    connections[pin] = self.bit(net)
                    continue
                width = sum(1 for name_ in pins[master] if name_.startswith(pin + "["))
                items = [self.bit(item) for item in self.concat(net)]
                if width == 0 or len(items) != width:
                    raise SystemExit(f"{path}: {name}.{pin}: {len(items)} bits for {width}")
                for index, item in enumerate(items):
                    connections[f"{pin}[{width - 1 - index}]"] = item
            self.cells[net_name(name)] = (master, connections)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if pins[master].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def bits(self, name):
        if name not in self.vectors:
            return [name]
        high, low = self.vectors[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def concat(self, text):
        text = text.strip()
        if text.startswith("{"):
            items = []
            for item in split_top(text[1:-1]):
                items += self.concat(item)
            return items
        name = net_name(text)
        if name in self.vectors:
            return self.bits(name)
        return [name]

    def bit(self, text):
        name = net_name(text)
        if re.fullmatch(r"1'b[01]", name):
            return name
        if name in self.vectors:
            raise SystemExit(f"vector {name} on a scalar pin")
        return name


def lib_functions(paths):
    """Cell -> {output pin: Python expression} from Liberty function attributes."""
    functions, cell, pin = {}, None, None
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                functions[cell] = {}
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1).strip()
                text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                text = re.sub(r"\b0\b", "ZERO", re.sub(r"\b1\b", "ONE", text))
                functions[cell][pin] = text
    return functions


def boundary(master):
    return bool(BOUNDARY.match(master))


class Cones:
    """Structural signatures of every endpoint's fan-in cone, leaves named by register, block pin or port."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if current.startswith("1'b") or source is None:
                kind = "const" if current.startswith("1'b") else ("port" if current in self.netlist.ports else "open")
                self.memo[current] = hashlib.sha1(f"{kind}:{current}".encode()).hexdigest()
                stack.pop()
                continue
            name, pin = source
            master, connections = self.netlist.cells[name]
            if boundary(master):
                self.memo[current] = hashlib.sha1(f"leaf:{name}:{pin}".encode()).hexdigest()
                stack.pop()
                continue
            inputs = sorted((p, n) for p, n in connections.items() if p not in OUTPUT_PINS)
            waiting = [n for _, n in inputs if n not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            text = master + ":" + pin + ":" + ",".join(f"{p}={self.memo[n]}" for p, n in inputs)
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def cells_of(self, nets):
        seen, stack = set(), list(nets)
        while stack:
            net = stack.pop()
            source = self.netlist.driver.get(net)
            if source is None:
                continue
            name, _ = source
            master, connections = self.netlist.cells[name]
            if boundary(master) or name in seen:
                continue
            seen.add(name)
            stack.extend(n for p, n in connections.items() if p not in OUTPUT_PINS)
        return seen


class Values:
    """Random simulation of every combinational cell, all vectors at once in one wide integer. Leaves take the
    same values in both netlists, drawn from their names."""

    def __init__(self, netlist, functions, width):
        self.netlist, self.functions, self.width = netlist, functions, width
        self.mask = (1 << width) - 1
        self.memo = {}

    def leaf(self, key):
        seed = int.from_bytes(hashlib.sha256(key.encode()).digest(), "big")
        value, counter = 0, 0
        while value.bit_length() < self.width:
            value = (value << 256) | int.from_bytes(hashlib.sha256(f"{seed}:{counter}".encode()).digest(), "big")
            counter += 1
        return value & self.mask

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if current.startswith("1'b"):
                self.memo[current] = self.mask if current.endswith("1") else 0
            elif source is None:
                self.memo[current] = self.leaf("port:" + current)
            elif boundary(self.netlist.cells[source[0]][0]):
                self.memo[current] = self.leaf(f"leaf:{source[0]}:{source[1]}")
            else:
                name, pin = source
                master, connections = self.netlist.cells[name]
                inputs = {p: n for p, n in connections.items() if p not in OUTPUT_PINS}
                waiting = [n for n in inputs.values() if n not in self.memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                scope = {p: self.memo[n] for p, n in inputs.items()}
                scope.update(ZERO=0, ONE=self.mask)
                expression = self.functions.get(master, {}).get(pin)
                if expression is None:
                    raise SystemExit(f"no function for {master}/{pin}")
                self.memo[current] = eval(expression, {}, scope) & self.mask
            stack.pop()
        return self.memo[net]


def endpoints(netlist, pins):
    points = {}
    for name, (master, connections) in netlist.cells.items():
        if not boundary(master):
            continue
        for pin, net in connections.items():
            if pins[master].get(pin) != "OUTPUT":
                points[(name, pin)] = net
    for port, kind in netlist.ports.items():
        if kind == "output":
            points[("", port)] = port
    return points


def tcl_quote(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="release netlist")
    parser.add_argument("--after", required=True, help="patched netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--patch", required=True, help="Tcl lists for the database patch")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty with the cells' functions")
    parser.add_argument("--vectors", type=int, default=16384)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--added-allowance", type=float, default=0.15)
    parser.add_argument("--removed-allowance", type=float, default=0.25)
    parser.add_argument("--neighbour-allowance", type=float, default=1.0)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    pins = lef_pins(args.lef)
    before = Netlist(args.before, pins)
    after = Netlist(args.after, pins)
    cones_before, cones_after = Cones(before), Cones(after)
    points_before, points_after = endpoints(before, pins), endpoints(after, pins)

    # CHANGED ENDPOINTS
    # Synthesis restructures the whole level after any change, so cones are compared by function: an endpoint has
    # changed where random simulation of both netlists, with equal values at the leaves, tells them apart. Equal
    # simulation is no proof; the equivalence checks of the patched database are.
    missing = sorted(set(points_before) ^ set(points_after))
    if missing:
        raise SystemExit("endpoints in only one netlist: " + ", ".join(f"{n}/{p}" for n, p in missing[:20]))
    functions = lib_functions(args.lib)
    values_before = Values(before, functions, args.vectors)
    values_after = Values(after, functions, args.vectors)
    changed = sorted(point for point, net in points_after.items()
                     if values_after.value(net) != values_before.value(points_before[point]))
    same_structure = sum(1 for point, net in points_after.items()
                         if cones_after.signature(net) == cones_before.signature(points_before[point]))

    # CONE SIZES
    # The new cones are copied whole. An instance of the routed database keeps its name through repair, but not
    # always its function inside a cone that the repair rebuilt, so no internal net of the database is reused.
    new_cells = cones_after.cells_of([points_after[point] for point in changed])
    old_cells = cones_before.cells_of([points_before[point] for point in changed])
    kept_old = cones_before.cells_of([net for point, net in points_before.items() if point not in changed])
    dead_old = old_cells - kept_old

    # NETS OF THE PATCH
    # Nets are named by their driver, so that a register output counts once whether the new or the old cones use it.
    def key(netlist, net, new_side):
        source = netlist.driver.get(net)
        if source is None:
            return ("port", net)
        if new_side and source[0] in new_cells:
            return ("new", net)
        if not new_side and source[0] in dead_old:
            return ("old", net)
        return ("cell",) + source
    patch_nets = set()
    for cell in new_cells:
        patch_nets |= {key(after, net, True) for net in after.cells[cell][1].values()}
    for cell in dead_old:
        patch_nets |= {key(before, net, False) for net in before.cells[cell][1].values()}
    patch_nets |= {key(before, points_before[point], False) for point in changed}

    # TARGETS
    # New cells may grow by the repair of the new cones, and the database's old cones hold the release's repair
    # buffers and diodes that synthesis did not place. The router moves neighbours of the patch's nets too.
    targets = {
        "cells_added": math.ceil(len(new_cells) * (1 + args.added_allowance)),
        "cells_removed": math.ceil(len(dead_old) * (1 + args.removed_allowance)),
        "cells_resized": 0,
        "cells_moved": 0,
        "nets_rerouted": math.ceil(len(patch_nets) * (1 + args.neighbour_allowance)),
    }

    registers = Counter()
    for name, pin in changed:
        registers[re.sub(r"\[\d+\]", "", name.split("$")[0]) + ("/" + pin if pin != "D" else "")] += 1
    with open(args.report, "w") as report:
        report.write(f"release netlist  {args.before}\npatched netlist  {args.after}\n")
        report.write(f"endpoints {len(points_after)}, structurally equal {same_structure}, "
                     f"simulated with {args.vectors} random vectors\n")
        report.write(f"changed endpoints {len(changed)}\n")
        report.write(f"new cone cells {len(new_cells)}\n")
        report.write(f"old cone cells {len(old_cells)}\n")
        report.write(f"old cone cells shared with unchanged endpoints {len(old_cells & kept_old)}\n")
        report.write(f"old cone cells removed {len(dead_old)}\n")
        report.write(f"cell count change {len(new_cells) - len(dead_old)}\n")
        report.write(f"nets of the patch {len(patch_nets)}\n")
        report.write(f"\ntargets (added +{args.added_allowance:.0%}, removed +{args.removed_allowance:.0%}, "
                     f"rerouted +{args.neighbour_allowance:.0%} for neighbours)\n")
        for figure, value in targets.items():
            report.write(f"  {figure} {value}\n")
        report.write("\nchanged endpoints by register\n")
        for register, count in sorted(registers.items()):
            report.write(f"  {register} {count}\n")
        report.write("\nnew cone cells by type\n")
        for master, count in sorted(Counter(after.cells[n][0] for n in new_cells).items()):
            report.write(f"  {master} {count}\n")
        report.write("\nremoved cells by type\n")
        for master, count in sorted(Counter(before.cells[n][0] for n in dead_old).items()):
            report.write(f"  {master} {count}\n")

    # DATABASE PATCH
    # New cells and nets take new names; a net whose driver lies outside the new cones is a leaf, named by its
    # driver's instance and pin (or port), which the database patch finds in the routed database.
    names = {cell: f"{args.prefix}_cell_{index}" for index, cell in enumerate(sorted(new_cells))}
    net_ids = {}

    def net_ref(net):
        source = after.driver.get(net)
        if net.startswith("1'b"):
            return ["const", net[-1]]
        if source is not None and source[0] in new_cells:
            if net not in net_ids:
                net_ids[net] = f"{args.prefix}_net_{len(net_ids)}"
            return ["new", net_ids[net]]
        if source is not None:
            return ["pin", source[0], source[1]]
        if net in after.ports:
            return ["port", net]
        raise SystemExit(f"net {net} has no driver")

    with open(args.patch, "w") as patch:
        patch.write("# generated by flow/scripts/eco_cones.py\n")
        patch.write("set eco_cells {\n")
        for cell in sorted(new_cells):
            master, connections = after.cells[cell]
            items = " ".join(f"{tcl_quote(pin)} {{{' '.join(tcl_quote(x) for x in net_ref(net))}}}"
                             for pin, net in sorted(connections.items()))
            patch.write(f"  {{{names[cell]} {master} {{{items}}}}}\n")
        patch.write("}\nset eco_endpoints {\n")
        for name, pin in changed:
            reference = net_ref(points_after[(name, pin)])
            patch.write(f"  {{{tcl_quote(name)} {tcl_quote(pin)} {{{' '.join(tcl_quote(x) for x in reference)}}}}}\n")
        patch.write("}\n")
    print(open(args.report).read().split("\nchanged endpoints by register")[0])


if __name__ == "__main__":
    main()
