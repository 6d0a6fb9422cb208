#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import OUTPUT_PINS, Cones, Netlist, Values, boundary, endpoints, lef_pins, lib_functions  # noqa: E402

SPARE_TYPES = ["sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_inv_1", "sg13g2_xor2_1", "sg13g2_mux2_1", "sg13g2_a21oi_1",
               "sg13g2_o21ai_1", "sg13g2_buf_4", "sg13g2_dlygate4sd3_1", "sg13g2_sdfrbp_1", "sg13g2_antennanp"]
SPARE_PINS = {"sg13g2_nand2_1": ("A", "B", "Y"), "sg13g2_nor2_1": ("A", "B", "Y"), "sg13g2_inv_1": ("A", "Y"),
              "sg13g2_xor2_1": ("A", "B", "X"), "sg13g2_mux2_1": ("A0", "A1", "S", "X"),
              "sg13g2_a21oi_1": ("A1", "A2", "B1", "Y"), "sg13g2_o21ai_1": ("A1", "A2", "B1", "Y"),
              "sg13g2_buf_4": ("A", "X"), "sg13g2_dlygate4sd3_1": ("A", "X"),
              "sg13g2_sdfrbp_1": ("CLK", "RESET_B", "D", "Q", "Q_N"), "sg13g2_antennanp": ("A",)}
PLAIN = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
CLOCK_CELL = re.compile(r"^sg13g2_(buf|inv)_\d+$")
REGISTER = re.compile(r"^sg13g2_s?dfrbp")

# FORMS
# The cheapest trees of spare gates for every function of the old D net x and one or two existing nets, found once
# by growing trees cost by cost. A form's truth table is indexed by x, n1, n2 as the bits of the minterm, x highest.
GATES = {
    "sg13g2_inv_1": (1, lambda a: ~a),
    "sg13g2_nand2_1": (2, lambda a, b: ~(a & b)),
    "sg13g2_nor2_1": (2, lambda a, b: ~(a | b)),
    "sg13g2_xor2_1": (2, lambda a, b: a ^ b),
    "sg13g2_mux2_1": (3, lambda a0, a1, s: (s & a1) | (~s & a0)),
    "sg13g2_a21oi_1": (3, lambda a1, a2, b1: ~((a1 & a2) | b1)),
    "sg13g2_o21ai_1": (3, lambda a1, a2, b1: ~((a1 | a2) & b1)),
}
MAX_FORM_CELLS = 4


# A group holds two each of nand2, nor2 and inv but one of every other gate, so a form of the scarce gates costs
# more: it would spread one change over several groups and lengthen its wires.
WEIGHTS = {"sg13g2_inv_1": 1.0, "sg13g2_nand2_1": 1.0, "sg13g2_nor2_1": 1.0}
SCARCE_WEIGHT = 1.6


def form_table(inputs):
    size = 1 << inputs
    mask = (1 << size) - 1
    variables = []
    for bit in range(inputs):
        variables.append(sum(1 << m for m in range(size) if m >> (inputs - 1 - bit) & 1))
    best = {tt: (0, None, (), 0.0) for tt in variables}
    for cost in range(1, MAX_FORM_CELLS + 1):
        known = sorted(best.items(), key=lambda item: item[1][0])
        found = {}
        for master, (arity, function) in GATES.items():
            def combos(count, budget):
                if count == 0:
                    yield ()
                    return
                for tt, entry in known:
                    if entry[0] > budget:
                        break
                    for rest in combos(count - 1, budget - entry[0]):
                        yield (tt,) + rest
            for chosen in combos(arity, cost - 1):
                weight = WEIGHTS.get(master, SCARCE_WEIGHT) + sum(best[tt][3] for tt in chosen)
                result = function(*chosen) & mask
                if result in best and best[result][3] <= weight:
                    continue
                if result not in found or found[result][3] > weight:
                    found[result] = (cost, master, chosen, weight)
        best.update(found)
    return variables, best


def build_form(best, tt, nets, gates, made):
    # Gates of the form for tt over nets (tt of a variable -> its net); returns the output's local name.
    if tt in nets:
        return nets[tt]
    if tt in made:
        return made[tt]
    _, master, chosen, _ = best[tt]
    inputs = [build_form(best, child, nets, gates, made) for child in chosen]
    name = f"t{len(gates)}"
    gates.append((master, inputs, name))
    made[tt] = name
    return name


def verilog_name(name):
    return name if PLAIN.match(name) else f"\\{name} "


def read_netlist(path, pins, folder):
    # The final netlist drives the scan outputs through assigns, which the cone reader does not take; they carry no
    # function of the patch, so a copy without them is read.
    text = open(path).read()
    if "assign" not in text:
        return Netlist(path, pins)
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(path).replace(".v", ".cells.v"))
    with open(copy, "w") as out:
        out.write(re.sub(r"^\s*assign\b[^;]*;", "", text, flags=re.M))
    return Netlist(copy, pins)


class Simulation(Values):
    """Random values with scan_en held low, as in function. The proof draws its vectors from another seed than the
    plan, so that a form fitted to the plan's vectors alone fails it.

    Uniform vectors almost never carry a counter's sum into its top bits (bit 14 of a 16-bit count takes about one
    vector in 2^13), so each run of vectors is followed by one with every leaf at one seven times in eight and one
    with every leaf at zero seven times in eight."""

    def __init__(self, netlist, functions, vectors, seed=""):
        super().__init__(netlist, functions, 3 * vectors)
        self.vectors, self.seed = vectors, seed

    def draw(self, key):
        value, counter = 0, 0
        while value.bit_length() < self.vectors:
            value = (value << 256) | int.from_bytes(hashlib.sha256(f"{key}:{counter}".encode()).digest(), "big")
            counter += 1
        return value & ((1 << self.vectors) - 1)

    def leaf(self, key):
        if key == "port:scan_en":
            return 0
        key = self.seed + key
        uniform, first, second = self.draw(key), self.draw(key + ":ones"), self.draw(key + ":zeros")
        ones = uniform | first | second
        zeros = uniform & first & second
        return uniform | ones << self.vectors | zeros << 2 * self.vectors


def def_components(path):
    # Component centres are taken as their origins, close enough to rank candidate nets.
    places = {}
    upper = set()
    section = None
    net = None
    for line in open(path):
        if line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
            section = None
        elif section == "components":
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
        elif section == "nets":
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1).replace("\\", "")
            if net and re.search(r"\b(Metal[4-9]|TopMetal\d)\b|\b(Via[3-9]|TopVia\d)\w*", line):
                upper.add(net)
    return places, upper


def load(args):
    pins = lef_pins(args.lef)
    functions = lib_functions(args.lib)
    base = read_netlist(args.base, pins, args.work)
    after = read_netlist(args.after, pins, args.work)
    return pins, functions, base, after


def candidate_nets(base, values, upper):
    # Nets that a patch may read: driven by logic, a register, a lane pin or an input port, never by the clock tree,
    # a spare or a tie cell, and not constant.
    clock_nets = set()
    for name, (master, connections) in base.cells.items():
        for pin, net in connections.items():
            if pin == "CLK" or pin == "GATE_CLK":
                clock_nets.add(net)
    candidates = {}
    for net, (driver, pin) in base.driver.items():
        master = base.cells[driver][0]
        if driver.startswith("spare_") or "tie" in master or net in clock_nets:
            continue
        if CLOCK_CELL.match(master) and any(p == "CLK" for _, p in base.loads.get(net, [])):
            continue
        candidates[net] = None
    for port, kind in base.ports.items():
        if kind == "input" and port not in ("clk", "pclk", "scan_en") and port in base.loads:
            candidates[port] = None
    for net in list(candidates):
        value = values.value(net)
        if value in (0, values.mask):
            del candidates[net]
        else:
            candidates[net] = value
    return candidates


def net_place(base, places, net):
    source = base.driver.get(net)
    if source and source[0] in places:
        return places[source[0]]
    loads = [places[name] for name, _ in base.loads.get(net, []) if name in places]
    return loads[0] if loads else None


def form_of(target, columns, mask, best):
    # The cheapest table that equals target on every minterm of the columns (x first) that the vectors reach;
    # minterms that they never reach are free. None where target is no function of the columns.
    inputs = len(columns)
    fixed, free = 0, []
    for minterm in range(1 << inputs):
        cover = mask
        for bit, column in enumerate(columns):
            cover &= column if minterm >> (inputs - 1 - bit) & 1 else ~column & mask
        part = target & cover
        if cover == 0:
            free.append(minterm)
        elif part == cover:
            fixed |= 1 << minterm
        elif part != 0:
            return None
    choice = None
    for pick in range(1 << len(free)):
        table = fixed | sum(1 << m for index, m in enumerate(free) if pick >> index & 1)
        if table in best and (choice is None or best[table][3] < best[choice][3]):
            choice = table
    return choice


def cone_nets(netlist, net, limit):
    # The net's fan-in in the base down to registers and ports, nearest first.
    seen, order, queue = {net}, [], [net]
    while queue and len(order) < limit:
        current = queue.pop(0)
        order.append(current)
        source = netlist.driver.get(current)
        if source is None or boundary(netlist.cells[source[0]][0]):
            continue
        for pin, child in netlist.cells[source[0]][1].items():
            if pin not in OUTPUT_PINS and child not in seen and not child.startswith("1'b"):
                seen.add(child)
                queue.append(child)
    return order


# SUBSTITUTION
# A leaf of the changed cones (register output, lane pin or port) is replaced, at its loads whose fan-out reaches
# changed endpoints alone, by a signal of the revision's netlist; a load that also reaches an unchanged endpoint,
# such as ERR or a scan input, keeps the leaf. The leaves and signals are chosen greedily by how many endpoints the
# substitution makes equal to the revision's, and every endpoint behind a cut pin must come out equal.
class Rewired:
    """The base's changed cones simulated again with some of their input pins overridden."""

    def __init__(self, netlist, values, functions):
        self.netlist, self.values = netlist, values
        self.code = {}
        for master, outputs in functions.items():
            for pin, expression in outputs.items():
                self.code[(master, pin)] = compile(expression, master, "eval")
        self.reached = {}
        self.order = []

    def fanout(self, cell):
        # Endpoints reached from a combinational cell's outputs.
        stack = [(cell, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.reached:
                continue
            loads = [load for pin, net in self.netlist.cells[current][1].items() if pin in OUTPUT_PINS
                     for load in self.netlist.loads.get(net, [])]
            if not expanded:
                stack.append((current, True))
                stack += [(load, False) for load, _ in loads
                          if not boundary(self.netlist.cells[load][0]) and load not in self.reached]
                continue
            points = set()
            for load, pin in loads:
                if boundary(self.netlist.cells[load][0]):
                    points.add((load, pin))
                else:
                    points |= self.reached[load]
            self.reached[current] = frozenset(points)
        return self.reached[cell]

    def prepare(self, cells):
        # Every cell downstream of the given ones, in an order where a cell follows all of its drivers inside the set.
        inside = set()
        stack = list(cells)
        while stack:
            current = stack.pop()
            if current in inside:
                continue
            inside.add(current)
            for pin, net in self.netlist.cells[current][1].items():
                if pin in OUTPUT_PINS:
                    stack += [load for load, _ in self.netlist.loads.get(net, [])
                              if not boundary(self.netlist.cells[load][0])]
        order, done = [], set()
        for start in sorted(inside):
            stack = [(start, False)]
            while stack:
                current, expanded = stack.pop()
                if current in done:
                    continue
                if expanded:
                    done.add(current)
                    order.append(current)
                    continue
                stack.append((current, True))
                for pin, net in self.netlist.cells[current][1].items():
                    source = self.netlist.driver.get(net)
                    if pin not in OUTPUT_PINS and source and source[0] in inside and source[0] not in done:
                        stack.append((source[0], False))
        self.order = order

    def run(self, overrides):
        # Values of the nets that the overridden pins reach, over the prepared cells.
        touched = {cell for cell, _ in overrides}
        changed = {}
        for cell in self.order:
            master, connections = self.netlist.cells[cell]
            inputs = {pin: net for pin, net in connections.items() if pin not in OUTPUT_PINS}
            if cell not in touched and not any(net in changed for net in inputs.values()):
                continue
            scope = {}
            for pin, net in inputs.items():
                if (cell, pin) in overrides:
                    scope[pin] = overrides[(cell, pin)]
                else:
                    scope[pin] = changed[net] if net in changed else self.values.value(net)
            scope.update(ZERO=0, ONE=self.values.mask)
            for pin, net in connections.items():
                if pin in OUTPUT_PINS:
                    changed[net] = eval(self.code[(master, pin)], {}, scope) & self.values.mask
        return changed


def leaf_cuts(base, rewired, leaf, changed_points, changed_cells):
    # The leaf's loads inside the changed cones whose fan-out is changed endpoints alone.
    cuts = []
    for cell, pin in base.loads.get(leaf, []):
        if boundary(base.cells[cell][0]):
            if (cell, pin) in changed_points:
                cuts.append((cell, pin))
        elif cell in changed_cells:
            reached = rewired.fanout(cell)
            if reached and reached <= changed_points:
                cuts.append((cell, pin))
    return cuts


def revision_net(base, after, leaf):
    source = base.driver.get(leaf)
    if source is None:
        return leaf if leaf in after.ports else None
    if source[0] not in after.cells:
        return None
    return after.cells[source[0]][1].get(source[1])


def revision_signals(after, start, cone_cells, depth, support_limit):
    # Nets of the revision's changed cones within depth gates after the leaf, with few leaves of their own.
    found, frontier = [], [start]
    for _ in range(depth):
        following = []
        for net in frontier:
            for cell, _ in after.loads.get(net, []):
                if cell not in cone_cells:
                    continue
                for pin, output in after.cells[cell][1].items():
                    if pin in OUTPUT_PINS and output not in found:
                        found.append(output)
                        following.append(output)
        frontier = following
    signals = []
    for net in found:
        leaves, cells, stack = set(), set(), [net]
        while stack and len(leaves) <= support_limit:
            current = stack.pop()
            source = after.driver.get(current)
            if current.startswith("1'b"):
                continue
            if source is None or boundary(after.cells[source[0]][0]):
                leaves.add(current)
                continue
            if source[0] in cells:
                continue
            cells.add(source[0])
            stack += [n for p, n in after.cells[source[0]][1].items() if p not in OUTPUT_PINS]
        if len(leaves) <= support_limit and start in leaves:
            signals.append((net, len(cells)))
    return signals


def substitute(base, after, pins, functions, base_values, after_values, changed, endpoints_after, new_registers, args):
    points_base = endpoints(base, pins)
    changed_points = frozenset(changed)
    mask = base_values.mask
    changed_cells = Cones(base).cells_of([points_base[point] for point in changed])
    after_cells = Cones(after).cells_of([endpoints_after[point] for point in changed])
    rewired = Rewired(base, base_values, functions)

    # A new register that the revision's changed cones read is a signal for every leaf, in its own polarity: it holds a
    # function of the next state, so no cone after the leaf leads to it, and its output is a spare flop's Q.
    register_signals = sorted({net for cell in after_cells for pin, net in after.cells[cell][1].items()
                               if pin not in OUTPUT_PINS and after.driver.get(net, ("",))[0] in new_registers})

    leaves = set()
    for cell in changed_cells:
        for pin, net in base.cells[cell][1].items():
            source = base.driver.get(net)
            if pin not in OUTPUT_PINS and not net.startswith("1'b") and (source is None or boundary(base.cells[source[0]][0])):
                leaves.add(net)
    options = {}
    cut_pins = {}
    for leaf in sorted(leaves):
        start = revision_net(base, after, leaf)
        cuts = leaf_cuts(base, rewired, leaf, changed_points, changed_cells)
        if start is None or not cuts:
            continue
        own = base_values.value(leaf)
        seen = {own, ~own & mask, 0, mask}
        choices = []
        for net, size in sorted(revision_signals(after, start, after_cells, args.signal_depth, args.signal_leaves),
                                key=lambda item: (item[1], item[0])):
            value = after_values.value(net)
            for invert in (False, True):
                signal = ~value & mask if invert else value
                if signal not in seen:
                    seen.add(signal)
                    choices.append((net, invert, size))
        for net in register_signals:
            if after_values.value(net) not in seen:
                seen.add(after_values.value(net))
                choices.append((net, False, 0))
        if choices:
            options[leaf] = choices
            cut_pins[leaf] = cuts
    rewired.prepare({cell for cuts in cut_pins.values() for cell, _ in cuts if not boundary(base.cells[cell][0])})

    targets = {point: after_values.value(endpoints_after[point]) for point in changed}

    def signal_value(values, choice):
        net, invert, _ = choice
        value = values.value(net)
        return ~value & values.mask if invert else value

    def score(chosen, engine=rewired, values=after_values, goals=targets):
        overrides = {}
        for leaf, choice in chosen.items():
            value = signal_value(values, choice)
            for cut in cut_pins[leaf]:
                overrides[cut] = value
        result = engine.run(overrides)
        equal, spread, total = [], 0, 0
        for point in changed:
            net = points_base[point]
            value = overrides.get(point, result.get(net, engine.values.value(net)))
            difference = value ^ goals[point]
            if difference == 0:
                equal.append(point)
            spread |= difference
            total += bin(difference).count("1")
        return (len(equal), -bin(spread).count("1"), -total), equal

    chosen = {}
    current, _ = score(chosen)
    while True:
        best = None
        for leaf, choices in options.items():
            if leaf in chosen:
                continue
            for choice in choices:
                trial, _ = score({**chosen, leaf: choice})
                if trial > current and (best is None or trial > best[0]):
                    best = (trial, leaf, choice)
        if best is None:
            break
        current, leaf, choice = best
        chosen[leaf] = choice
        print(f"  substitution: {leaf} by {'~' if choice[1] else ''}{choice[0]}, "
              f"{current[0]} endpoints equal, {-current[1]} vectors differ")

    # Substitutions that no longer help are dropped; one whose cut pins reach an endpoint left unequal is dropped
    # too, since the later forms would read that endpoint's old D net with the wrong values.
    while True:
        current, equal = score(chosen)
        dropped = [leaf for leaf in chosen if score({k: v for k, v in chosen.items() if k != leaf})[0] >= current]
        for leaf in chosen:
            reached = set()
            for cell, pin in cut_pins[leaf]:
                reached |= {(cell, pin)} if boundary(base.cells[cell][0]) else rewired.fanout(cell)
            if not reached <= set(equal):
                dropped.append(leaf)
        if not dropped:
            break
        del chosen[dropped[0]]

    # FRESH VECTORS
    _, equal = score(chosen)
    if chosen:
        fresh_base = Simulation(base, functions, args.vectors, "substitute:")
        fresh_after = Simulation(after, functions, args.vectors, "substitute:")
        engine = Rewired(base, fresh_base, functions)
        engine.order = rewired.order
        goals = {point: fresh_after.value(endpoints_after[point]) for point in changed}
        _, fresh_equal = score(chosen, engine, fresh_after, goals)
        if set(fresh_equal) != set(equal):
            raise SystemExit("substitution: on fresh vectors, endpoints differ that the plan's vectors found equal: "
                             + ", ".join(f"{n}/{p}" for n, p in sorted(set(equal) - set(fresh_equal))[:10]))
    return [{"leaf": leaf, "signal": net, "invert": invert, "pins": [list(cut) for cut in cut_pins[leaf]]}
            for leaf, (net, invert, _) in sorted(chosen.items())], set(equal)


# PLAN
# Every changed endpoint of the revision's synthesized top is rebuilt from nets of the base's final netlist, matched by
# random simulation of both netlists with equal values at registers, lane pins and ports. Where the new function is a
# small tree of spare gates over the old D net and one or two existing nets, that form is taken; else the endpoint's
# cone in the revision's netlist is copied down to the nets that the base already has, and mapped onto the spare types
# by synthesis. patch.v then has one module: its inputs are nets of the base's final netlist by name, an output named
# INSTANCE/PIN is the net that takes that pin (cut from its old net), and a register (sg13g2_sdfrbp_1) carries the
# name of the revision's register, its clock the domain's port and its reset the base's net it must share; its scan
# pins stay those of the spare flop. A patch written or mended by hand follows the same form and goes through verify.
def plan(args):
    pins, functions, base, after = load(args)
    cones = json.load(open(args.cones))
    places, upper = def_components(args.base_def)
    # A net that the ECO's router could not close once rerouted is treated like one on the upper layers.
    upper |= set(args.avoid)
    base_values = Simulation(base, functions, args.vectors)
    after_values = Simulation(after, functions, args.vectors)
    mask = base_values.mask
    candidates = candidate_nets(base, base_values, upper)
    by_value = defaultdict(list)
    for net, value in candidates.items():
        by_value[value].append(net)

    _, best2 = form_table(2)
    _, best3 = form_table(3)

    # Nearest driver first; a net with wiring on Metal4 or above last, since the ECO cannot reroute it.
    def rank_cost(net, near):
        place = net_place(base, places, net)
        distance = abs(place[0] - near[0]) + abs(place[1] - near[1]) if place and near else 10 ** 9
        return distance + (10 ** 8 if net in upper else 0)

    def rank(nets, near):
        return sorted(nets, key=lambda net: (rank_cost(net, near), net))

    endpoints_after = endpoints(after, pins)
    changed = [tuple(item) for item in cones["changed"]]
    substitutions = []
    if args.method == "substitute":
        substitutions, solved = substitute(base, after, pins, functions, base_values, after_values, changed,
                                           endpoints_after, set(cones["new_registers"]), args)
        changed = [point for point in changed if point not in solved]

    # Pairs of nets are tried from the old cones of all changed endpoints together, since one endpoint's change
    # often reads a decode that only another's old cone holds.
    pool = []
    for name, pin in changed:
        old = base.cells.get(name, (None, {}))[1].get(pin)
        if old:
            pool += [net for net in cone_nets(base, old, args.cone_nets // max(1, len(changed))) if net not in pool]
    # Each existing net keeps within the library's fanout limit, counting the loads that earlier endpoints' forms
    # have added to it.
    added = defaultdict(int)

    def room(net, more=1):
        return len(base.loads.get(net, [])) + added[net] + more <= args.max_fanout

    plan_items = []
    cover_roots = []
    for name, pin in changed:
        if not name:
            raise SystemExit(f"output {pin} changed: an output port is not a spare pin, write this part by hand")
        target = after_values.value(endpoints_after[(name, pin)])
        old = base.cells.get(name, (None, {}))[1].get(pin)
        if old is None:
            raise SystemExit(f"endpoint {name}/{pin} is not in the base's final netlist")
        near = places.get(name)
        x = base_values.value(old)
        options = []
        if args.method in ("forms", "substitute"):
            for net, n in candidates.items():
                if not room(net):
                    continue
                table = form_of(target, [x, n], mask, best2)
                if table is not None:
                    options.append((best2[table][3], [net], table))
            cone = [net for net in pool if net in candidates and net != old and room(net)]
            for first in range(len(cone)):
                for second in range(first + 1, len(cone)):
                    nets = [cone[first], cone[second]]
                    table = form_of(target, [x] + [candidates[n] for n in nets], mask, best3)
                    if table is not None:
                        options.append((best3[table][3], nets, table))
        if options:
            # Forms on nets that the ECO can reroute come first, then the fewest cells, then the nearest nets.
            def order(option):
                cost, nets, _ = option
                return (any(net in upper for net in nets), cost, sum(rank_cost(net, near) for net in nets))
            cost, nets, table = min(options, key=order)
            gates = []
            variables, best = form_table(1 + len(nets))
            build_form(best, table, dict(zip(variables, [old] + nets)), gates, {})
            for _, inputs, _ in gates:
                for net in inputs:
                    added[net] += 1
            plan_items.append({"endpoint": [name, pin], "old": old, "nets": nets, "table": table, "cells": len(gates),
                               "upper": [net for net in nets if net in upper]})
        else:
            plan_items.append({"endpoint": [name, pin], "old": old, "cover": endpoints_after[(name, pin)]})
            cover_roots.append(((name, pin), endpoints_after[(name, pin)], near))
    for register in cones["new_registers"]:
        cover_roots.append(((register, "D"), after.cells[register][1]["D"], register_near(after, places, register)))

    # A signal that equals an existing net is a rewire; any other is copied from the revision like a cone, and an
    # inverted one gets its inverter in the copy.
    for item in substitutions:
        value = after_values.value(item["signal"])
        if item["invert"]:
            value = ~value & mask
        near = places.get(item["pins"][0][0])
        item["key"] = ("~" if item["invert"] else "") + item["signal"]
        source = after.driver.get(item["signal"], ("",))[0]
        if source in cones["new_registers"]:
            item["register"] = source
            continue
        if value in by_value:
            item["rewire"] = rank(by_value[value], near)[0]
            continue
        cover_roots.append((None, item["key"], near))

    # CONE COPY
    # Nets of the revision's cones are replaced by existing nets of equal or opposite value where the base has one;
    # the cells above them are copied, and an opposite net is read through an inversion that the mapping absorbs.
    # New registers are leaves of the copy and become patch registers.
    reused = {}
    copied = {}
    base_copies = {}
    alternatives = {}

    def reuse(net, near):
        if net.startswith("1'b"):
            return None
        return reuse_value(after_values.value(net), near)

    def reuse_value(value, near):
        # A net with wiring on Metal4 or above cannot gain a pin, so where no other net has the value the cone is
        # copied further down.
        options = [(other, "") for other in by_value.get(value, []) if other not in upper]
        options += [(other, "~") for other in by_value.get(~value & mask, []) if other not in upper]
        if not options:
            return None

        # A net that has room for one more load first, then the true polarity, then the nearest. The loads that the
        # mapping puts on it are spread over the other nets of its value in assemble.
        def preference(option):
            other, sign = option
            return (not room(other), sign, rank_cost(other, near), other)
        options.sort(key=preference)
        chosen, sign = options[0]
        alternatives[chosen] = [[other, args.max_fanout - len(base.loads.get(other, [])) - added[other]]
                                for other, other_sign in options if other_sign == sign]
        return sign + chosen

    def base_copy(net, near):
        # Where only a net with wiring on Metal4 or above has the value, such as a register's D net that crosses the
        # block, its base driver is copied instead, from inputs that the patch can read; the revision's own cone for
        # the net may reach no such nets at all.
        value = after_values.value(net)
        options = [(other, "") for other in by_value.get(value, []) if other in upper]
        options += [(other, "~") for other in by_value.get(~value & mask, []) if other in upper]
        for other, sign in sorted(options, key=lambda option: (rank_cost(option[0], near), option)):
            cell, pin = base.driver[other]
            master, connections = base.cells[cell]
            if boundary(master) or pin not in functions.get(master, {}):
                continue
            inputs = {}
            for input_pin, input_net in connections.items():
                if input_pin in OUTPUT_PINS:
                    continue
                inputs[input_pin] = input_net if input_net.startswith("1'b") else \
                    reuse_value(base_values.value(input_net), near)
                if inputs[input_pin] is None:
                    break
            else:
                for input_net in inputs.values():
                    if not input_net.startswith("1'b"):
                        reused.setdefault("base:" + input_net.removeprefix("~"), input_net.removeprefix("~"))
                return {"cell": cell, "master": master, "pin": pin, "inputs": inputs, "sign": sign}
        return None

    stack = [(net.removeprefix("~"), near) for _, net, near in cover_roots]
    signal_roots = {net.removeprefix("~") for point, net, _ in cover_roots if point is None}
    while stack:
        net, near = stack.pop()
        if net in reused or net in copied or net.startswith("1'b"):
            continue
        source = after.driver.get(net)
        existing = None if net in signal_roots else reuse(net, near)
        if existing is not None and not (source and source[0] in cones["new_registers"]):
            reused[net] = existing
            continue
        copy = None if net in signal_roots or (source and boundary(after.cells[source[0]][0])) else base_copy(net, near)
        if copy is not None:
            base_copies[net] = copy
            continue
        if source is None:
            raise SystemExit(f"net {net} of the revision has no driver and no equal in the base")
        cell, _ = source
        master, connections = after.cells[cell]
        if boundary(master):
            if cell not in cones["new_registers"]:
                raise SystemExit(f"register output {net} of {cell} has no equal in the base")
            copied[net] = cell
            continue
        copied[net] = cell
        for input_pin, input_net in connections.items():
            if input_pin not in OUTPUT_PINS:
                stack.append((input_net, near))

    cover_cells = sorted({cell for cell in copied.values() if not REGISTER.match(after.cells[cell][0])})
    registers = sorted(set(cones["new_registers"]))
    write_cover(args.cover, after, functions, cover_cells, registers, reused, [net for _, net, _ in cover_roots],
                base_copies)
    json.dump({"items": plan_items, "substitutions": substitutions, "reused": reused, "alternatives": alternatives,
               "registers": registers,
               "cover_cells": cover_cells,
               "cover_outputs": {f"{point[0]}/{point[1]}": net for point, net, _ in cover_roots if point},
               "registers_detail": {register: register_detail(after, after_values, base_values, by_value, register)
                                    for register in registers}},
              open(args.plan, "w"), indent=1)
    print(f"plan: {len(plan_items)} changed endpoints, {sum(1 for i in plan_items if 'table' in i)} by a form of the "
          f"old D net, {len(cover_cells)} cells copied for the rest, {len(registers)} new registers")
    for net, copy in sorted(base_copies.items()):
        print(f"  {net}: the base's {copy['cell']} ({copy['master']}) copied{', inverted' if copy['sign'] else ''}, "
              "since its net has wiring on Metal4 or above")
    for item in substitutions:
        print(f"  {item['leaf']} -> {item.get('rewire', item['key'])} at "
              + ", ".join(f"{cell}/{pin}" for cell, pin in item["pins"]))
    for item in plan_items:
        if "table" in item:
            print(f"  {item['endpoint'][0]}/{item['endpoint'][1]}: f({', '.join([item['old']] + item['nets'])}), "
                  f"table {item['table']:#x}, {item['cells']} cells"
                  f"{', on Metal4 or above: ' + ' '.join(item['upper']) if item['upper'] else ''}")
        else:
            print(f"  {item['endpoint'][0]}/{item['endpoint'][1]}: copied cone")


def register_near(after, places, register):
    # A new register has no place in the base, so its cone's nets are ranked from the base's registers that its next
    # state reads; without one, every net ranks alike.
    points = []
    for cell in Cones(after).cells_of([after.cells[register][1]["D"]]):
        for pin, net in after.cells[cell][1].items():
            source = after.driver.get(net)
            if pin not in OUTPUT_PINS and source and boundary(after.cells[source[0]][0]) and source[0] in places:
                points.append(places[source[0]])
    if not points:
        return None
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def register_detail(after, after_values, base_values, by_value, register):
    # The register's clock port through the clock tree, and the base's net that equals its reset.
    master, connections = after.cells[register]
    clock = connections["CLK"]
    for _ in range(64):
        source = after.driver.get(clock)
        if source is None:
            break
        cell_master, cell_connections = after.cells[source[0]]
        if not CLOCK_CELL.match(cell_master):
            raise SystemExit(f"register {register} is clocked through {cell_master}: fold its enable into D by hand")
        clock = cell_connections["A"]
    if clock not in ("clk", "pclk"):
        raise SystemExit(f"register {register} is on clock {clock}")
    reset = connections.get("RESET_B")
    equal = by_value.get(after_values.value(reset), [])
    if not equal:
        raise SystemExit(f"register {register}: no net of the base equals its reset")
    return {"clock": clock, "reset": sorted(equal)[0], "q": connections.get("Q")}


def write_cover(path, after, functions, cells, registers, reused, roots, base_copies):
    # The copied cells as one module of their Liberty functions, so that synthesis maps them afresh: inputs are the
    # reused nets and the new registers' outputs, outputs are the changed endpoints' and the new registers' D nets.
    # A base cell copied for a revision net reads base nets, named base:NET.
    inputs = sorted({net for cell in cells for pin, net in after.cells[cell][1].items()
                     if pin not in OUTPUT_PINS and (net in reused or after.driver.get(net, ("",))[0] in registers)}
                    | {"base:" + net.removeprefix("~") for copy in base_copies.values() for net in copy["inputs"].values()
                       if not net.startswith("1'b")})
    inputs = [net for net in inputs if not net.startswith("1'b")]
    outputs = sorted(set(roots))
    inverted = [net for net in outputs if net.startswith("~")]

    # Revision nets that reuse one base net, in either polarity, share an input, so that the mapping sees them equal.
    shared = {}
    for net in list(inputs):
        key = reused[net].removeprefix("~") if net in reused else net
        if key in shared:
            inputs.remove(net)
        shared.setdefault(key, net)
    names = {net: f"p{index}" for index, net in enumerate(inputs)}
    for net in reused:
        first = shared.get(reused[net].removeprefix("~"))
        if first in names and net not in names:
            names[net] = names[first]
    names.update({net: f"q{index}" for index, net in enumerate(outputs)})
    passed = [net for net in outputs if net in names and net in inputs]
    wires = sorted({net for cell in cells for net in after.cells[cell][1].values()} - set(names))
    names.update({net: f"w{index}" for index, net in enumerate(wires) if not net.startswith("1'b")})

    def ref(net):
        if net.startswith("1'b"):
            return net
        return f"(~{names[net]})" if reused.get(net, "").startswith("~") else names[net]

    with open(path, "w") as out:
        out.write("// generated by flow/scripts/rev2_patch.py: the copied cones, for mapping onto the spare types\n")
        ports = [names[n] for n in inputs] + [names[n] for n in outputs if n not in inputs]
        out.write(f"module rev2_cover ({', '.join(ports)});\n")
        for net in inputs:
            out.write(f"  input {names[net]}; // {net}\n")
        for net in outputs:
            if net not in inputs:
                out.write(f"  output {names[net]}; // {net}\n")
        for net in wires:
            if not net.startswith("1'b") and net not in outputs:
                out.write(f"  wire {names[net]};\n")
        for cell in cells:
            master, connections = after.cells[cell]
            for pin, net in sorted(connections.items()):
                if pin not in OUTPUT_PINS:
                    continue
                expression = functions[master][pin]
                for input_pin, input_net in sorted(connections.items(), key=lambda item: -len(item[0])):
                    if input_pin not in OUTPUT_PINS:
                        expression = re.sub(rf"\b{input_pin}\b", ref(input_net), expression)
                expression = expression.replace("ZERO", "1'b0").replace("ONE", "1'b1")
                out.write(f"  assign {ref(net)} = {expression}; // {master} {cell}\n")
        for net, copy in sorted(base_copies.items()):
            expression = functions[copy["master"]][copy["pin"]]
            for input_pin, input_net in sorted(copy["inputs"].items(), key=lambda item: -len(item[0])):
                if input_net.startswith("1'b"):
                    operand = input_net
                else:
                    operand = names["base:" + input_net.removeprefix("~")]
                    operand = f"(~{operand})" if input_net.startswith("~") else operand
                expression = re.sub(rf"\b{input_pin}\b", operand, expression)
            expression = expression.replace("ZERO", "1'b0").replace("ONE", "1'b1")
            if copy["sign"]:
                expression = f"~({expression})"
            out.write(f"  assign {ref(net)} = {expression}; // {copy['master']} {copy['cell']} of the base\n")
        for key in inverted:
            out.write(f"  assign {names[key]} = ~{ref(key[1:])};\n")
        if passed:
            raise SystemExit("a changed endpoint equals an input of the copy; the forms should have taken it")
        out.write("endmodule\n")


# ASSEMBLE

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
PORT = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s)]*)\s*\)")


def read_module(path):
    """Ports, cells and comments of a one-module gate-level netlist."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    comments = re.findall(r"//[^\n]*", text)
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;(.*)\bendmodule\b", text, re.S)
    if not body:
        raise SystemExit(f"{path}: no module")
    ports, cells, assigns = {}, [], []
    for statement in body.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "wire"):
            for item in re.findall(r"\\\S+\s|[^\s,]+", words[1]):
                item = item.strip()
                name = item[1:] if item.startswith("\\") else item
                if re.match(r"\[\d+:\d+\]", name):
                    raise SystemExit(f"{path}: buses are not taken, write bits")
                if words[0] != "wire":
                    ports[name] = words[0]
            continue
        if words[0] == "assign":
            match = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$", statement)
            if not match:
                raise SystemExit(f"{path}: unparsed assign {statement[:80]}")
            assigns.append(tuple(clean(v) for v in match.groups()))
            continue
        match = INSTANCE.match(statement + " ")
        if not match:
            raise SystemExit(f"{path}: unparsed statement {statement[:80]}")
        master, name, connections = match.groups()
        pins = {pin: clean(net) for pin, net in PORT.findall(connections)}
        cells.append((clean(name), master, pins))
    return ports, cells, assigns, comments


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def assemble(args):
    planned = json.load(open(args.plan))
    cells = []                          # (name, master, {pin: net})
    inputs, outputs = set(), {}
    notes = []
    count = [0]
    net_count = [0]

    def new_net():
        net_count[0] += 1
        return f"rev2_n{net_count[0]}"

    tables = {2: form_table(2), 3: form_table(3)}
    for item in planned["items"]:
        endpoint = "/".join(item["endpoint"])
        if "table" not in item:
            continue
        variables, best = tables[1 + len(item["nets"])]
        columns = [item["old"]] + item["nets"]
        gates = []
        output = build_form(best, item["table"], dict(zip(variables, columns)), gates, {})
        local = {}
        for master, gate_inputs, name in gates:
            local[name] = new_net()
            pin_names = SPARE_PINS[master]
            connections = dict(zip(pin_names[:-1], [local.get(n, n) for n in gate_inputs]))
            connections[pin_names[-1]] = local[name]
            inputs.update(n for n in gate_inputs if n not in local)
            count[0] += 1
            cells.append((f"rev2_c{count[0]}", master, connections))
        outputs[endpoint] = local.get(output, output)
        if output not in local:
            inputs.add(output)
        notes.append(f"{endpoint}: table {item['table']:#x} of {', '.join(columns)}, {len(gates)} cells")

    for item in planned.get("substitutions", []):
        if "rewire" in item:
            inputs.add(item["rewire"])
            for cell, pin in item["pins"]:
                outputs[f"{cell}/{pin}"] = item["rewire"]
            notes.append(f"{item['leaf']} replaced by the existing net {item['rewire']} at "
                         + ", ".join(f"{cell}/{pin}" for cell, pin in item["pins"]))

    if planned["cover_cells"] or planned["registers"]:
        if not args.mapped:
            raise SystemExit("the plan copies cones, but no mapped netlist was given")
        ports, mapped_cells, assigns, comments = read_module(args.mapped)
        cover_ports = {}
        for line in open(args.cover):
            match = re.match(r"\s*(input|output)\s+(\w+);\s*//\s*(\S+)", line)
            if match:
                cover_ports[match.group(2)] = match.group(3)
        reused = planned["reused"]
        register_q = {}
        for register in planned["registers"]:
            register_q[register] = f"rev2_q{len(register_q)}"
        after_pins = {}

        def outer(net, prefix):
            if net in cover_ports:
                original = cover_ports[net]
                if original in reused:
                    existing = reused[original].removeprefix("~")
                    inputs.add(existing)
                    return existing
                for register, q in register_q.items():
                    if original == planned["registers_detail"][register].get("q"):
                        return q
                return after_pins.setdefault(original, f"{prefix}{original.replace('~', 'not')}")
            return f"{prefix}{net}"

        for name, master, connections in mapped_cells:
            if master not in SPARE_TYPES:
                raise SystemExit(f"mapped cell {name} is a {master}, not a spare type")
            count[0] += 1
            cells.append((f"rev2_c{count[0]}", master,
                          {pin: outer(net, "rev2_m_") for pin, net in connections.items()}))
        for left, right in assigns:
            raise SystemExit(f"the mapped netlist joins {left} to {right}: not taken")
        for endpoint, net in planned["cover_outputs"].items():
            name = endpoint.rsplit("/", 1)[0]
            port = next(p for p, original in cover_ports.items() if original == net)
            mapped = outer(port, "rev2_m_")
            if name in planned["registers"]:
                detail = planned["registers_detail"][name]
                cells.append((name, "sg13g2_sdfrbp_1", {"CLK": detail["clock"], "RESET_B": detail["reset"],
                                                         "D": mapped, "Q": register_q[name]}))
                inputs.add(detail["reset"])
            else:
                outputs[endpoint] = mapped
                notes.append(f"{endpoint}: copied cone, mapped onto spare types")
        for item in planned["substitutions"]:
            if "rewire" in item:
                continue
            if "register" in item:
                mapped = register_q[item["register"]]
            else:
                port = next(p for p, original in cover_ports.items() if original == item["key"])
                mapped = outer(port, "rev2_m_")
            for cell, pin in item["pins"]:
                outputs[f"{cell}/{pin}"] = mapped
            notes.append(f"{item['leaf']} replaced by the revision's {item['key']} at "
                         + ", ".join(f"{cell}/{pin}" for cell, pin in item["pins"]))

    # LOADS
    # Pins that the mapping put on a reused net beyond its room go to other nets of the same value, nearest first;
    # what none of them can take is driven by a spare buf_4 on the first one.
    loads = defaultdict(list)
    for index, (name, master, connections) in enumerate(cells):
        for pin, net in connections.items():
            if pin not in OUTPUT_PINS and not (master == "sg13g2_sdfrbp_1" and pin in ("CLK", "RESET_B")):
                loads[net].append((index, pin))
    for net, options in planned.get("alternatives", {}).items():
        waiting = list(loads.get(net, []))
        if len(waiting) <= max(0, options[0][1]):
            continue
        left = {other: max(0, room) for other, room in options}
        buffer_source = None
        if len(waiting) > sum(left.values()):
            buffer_source = next((other for other, _ in options if left[other] > 0), options[0][0])
            left[buffer_source] -= 1
        for other, _ in options:
            taken, waiting = waiting[:left[other]], waiting[left[other]:]
            for index, pin in taken:
                cells[index][2][pin] = other
                inputs.add(other)
        if waiting:
            count[0] += 1
            buffered = new_net()
            cells.append((f"rev2_c{count[0]}", "sg13g2_buf_4", {"A": buffer_source, "X": buffered}))
            inputs.add(buffer_source)
            for index, pin in waiting:
                cells[index][2][pin] = buffered
            notes.append(f"{net}: {len(waiting)} loads through a spare buf_4 on {buffer_source}")
    inputs.intersection_update({net for _, _, connections in cells for net in connections.values()}
                               | set(outputs.values()))

    # Output nets are named after the pins they take, so a mapped net that reaches one is renamed to it; where it
    # reaches several, after the first, and the others are joined to that one. A rewired pin takes an existing net
    # directly. Both joins are written as assigns.
    rename = {}
    for endpoint, net in sorted(outputs.items()):
        if net.startswith("rev2_"):
            rename.setdefault(net, endpoint)
    with open(args.patch, "w") as out:
        out.write(f"// generated by flow/scripts/rev2_patch.py from {args.after_name}\n")
        for note in notes:
            out.write(f"// {note}\n")
        port_list = sorted(inputs) + sorted(outputs)
        out.write("module rev2_patch (\n  " + ",\n  ".join(verilog_name(p) for p in port_list) + ");\n")
        for net in sorted(inputs):
            out.write(f"  input {verilog_name(net)};\n")
        for endpoint in sorted(outputs):
            out.write(f"  output {verilog_name(endpoint)};\n")
        internal = sorted({net for _, _, connections in cells for net in connections.values()}
                          - inputs - set(rename) - {"clk", "pclk"})
        for net in internal:
            out.write(f"  wire {verilog_name(net)};\n")
        for name, master, connections in cells:
            text = ", ".join(f".{pin}({verilog_name(rename.get(net, net))})" for pin, net in connections.items())
            out.write(f"  {master} {verilog_name(name)} ({text});\n")
        for endpoint, net in sorted(outputs.items()):
            if not net.startswith("rev2_"):
                out.write(f"  assign {verilog_name(endpoint)} = {verilog_name(net)};\n")
            elif rename[net] != endpoint:
                out.write(f"  assign {verilog_name(endpoint)} = {verilog_name(rename[net])};\n")
        out.write("endmodule\n")
    print(f"patch: {len(cells)} cells, {len(inputs)} input nets, {len(outputs)} cut pins")


# VERIFY

def read_patch(path, base):
    ports, cells, assigns, _ = read_module(path)
    faults = []
    for name, master, connections in cells:
        if master not in SPARE_TYPES:
            faults.append(f"cell {name} is a {master}, not a spare type")
        for pin in connections:
            if pin not in SPARE_PINS.get(master, ()):
                faults.append(f"cell {name} has no pin {pin} among the spare's used pins")
    for net, kind in ports.items():
        if kind == "input" and net not in base.driver and net not in base.ports:
            faults.append(f"input {net} is not a driven net of the base's final netlist")
        if kind == "output":
            if "/" not in net:
                faults.append(f"output {net} names no INSTANCE/PIN")
                continue
            name, pin = net.rsplit("/", 1)
            if pin not in base.cells.get(name, (None, {}))[1]:
                faults.append(f"output {net}: no such pin in the base")
    return ports, cells, assigns, faults


def verify(args):
    pins, functions, base, after = load(args)
    ports, cells, assigns, faults = read_patch(args.patch, base)
    for fault in faults:
        print(f"FAIL patch: {fault}")
    if faults:
        sys.exit(1)

    # PATCHED NETLIST
    # Cut pins leave their old nets for the patch's output nets; patch registers take the revision's names, so
    # that their outputs are the same leaves in both netlists.
    joins = dict(assigns)
    registers = set()
    for name, master, connections in cells:
        base.cells[name] = (master, {})
        for pin, net in connections.items():
            net = joins.get(net, net)
            base.cells[name][1][pin] = net
            if pins[master].get(pin) == "OUTPUT":
                if net in base.driver:
                    print(f"FAIL patch: {name}/{pin} drives {net}, which the base already drives")
                    sys.exit(1)
                base.driver[net] = (name, pin)
            else:
                base.loads[net].append((name, pin))
        if master == "sg13g2_sdfrbp_1":
            registers.add(name)
    for port, kind in ports.items():
        if kind != "output":
            continue
        name, pin = port.rsplit("/", 1)
        net = joins.get(port, port)
        previous = base.cells[name][1][pin]
        if (name, pin) in base.loads.get(previous, []):
            base.loads[previous].remove((name, pin))
        base.loads[net].append((name, pin))
        base.cells[name][1][pin] = net
    if set(after.cells) & registers != {r for r in registers}:
        print("FAIL patch: a patch register is not a register of the revision: "
              + ", ".join(sorted(registers - set(after.cells))))
        sys.exit(1)

    # FANOUT
    # A patch register's clock and reset pins stay on the spare flop's own nets.
    def load_count(net):
        return sum(1 for name, pin in base.loads.get(net, [])
                   if not (name in registers and pin in ("CLK", "RESET_B")))
    crowded = [f"{net} ({load_count(net)})" for net, kind in ports.items()
               if kind == "input" and load_count(net) > args.max_fanout]
    for net in crowded:
        print(f"FAIL fanout: input net {net} loads beyond the limit of {args.max_fanout}")
    if crowded:
        sys.exit(1)

    # COMPARISON
    base_values = Simulation(base, functions, args.vectors, "verify:")
    after_values = Simulation(after, functions, args.vectors, "verify:")
    points_base, points_after = endpoints(base, pins), endpoints(after, pins)
    compared, differ, missing = 0, [], []
    for point, net in points_after.items():
        # Scan outputs are left out, as the equivalence check leaves them out: the chains exist only in the base.
        if point[0] == "" and point[1].startswith("scan_out"):
            continue
        if point not in points_base:
            missing.append(point)
            continue
        compared += 1
        if base_values.value(points_base[point]) != after_values.value(net):
            differ.append(point)
    for name, pin in missing[:20]:
        print(f"FAIL endpoint missing from the patched netlist: {name}/{pin}")
    for name, pin in differ[:40]:
        print(f"FAIL endpoint differs: {name}/{pin}")
    print(f"verify: {compared} endpoints of the revision compared with the patched base netlist by "
          f"{args.vectors} random vectors and as many with leaves biased to one and to zero, {len(differ)} differ, "
          f"{len(missing)} missing; {len(cells)} patch cells")
    if differ or missing or compared == 0:
        sys.exit(1)

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["plan", "assemble", "verify"])
    parser.add_argument("--base", help="the base's final netlist")
    parser.add_argument("--after", help="the revision's synthesized top")
    parser.add_argument("--after-name", help="the revision's netlist as the patch names it")
    parser.add_argument("--base-def", help="the base's final DEF, for places and wiring layers")
    parser.add_argument("--cones", help="the cone step's JSON")
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--lib", nargs="+")
    parser.add_argument("--vectors", type=int, default=16384)
    parser.add_argument("--method", choices=["substitute", "forms", "cover"], default="forms",
                        help="substitute moves the changed cones' leaf loads onto revision signals first, then forms; "
                        "forms tries the one- and two-gate forms first; cover copies every changed cone")
    parser.add_argument("--signal-depth", type=int, default=5, help="gates after a leaf searched for its signal")
    parser.add_argument("--signal-leaves", type=int, default=10, help="most leaves of a substitute signal")
    parser.add_argument("--max-fanout", type=int, default=8, help="the library's fanout limit")
    parser.add_argument("--cone-nets", type=int, default=400, help="nets of the old cone tried in pairs")
    parser.add_argument("--avoid", nargs="*", default=[], help="nets that the patch may not read")
    parser.add_argument("--work", default="/tmp")
    parser.add_argument("--plan")
    parser.add_argument("--cover")
    parser.add_argument("--mapped")
    parser.add_argument("--patch")
    args = parser.parse_args()
    sys.setrecursionlimit(200000)
    {"plan": plan, "assemble": assemble, "verify": verify}[args.step](args)


if __name__ == "__main__":
    main()
