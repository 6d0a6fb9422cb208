#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "..", "checks"))
import layout  # noqa: E402
from rev2_patch import SPARE_PINS, read_module, verilog_name  # noqa: E402

SPARE = re.compile(r"^spare_g(\d+)_(.+?)(?:_([ab]))?$")
LOWER = {"Metal1", "Metal2", "Metal3"}
CLOCK_REPEATER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
OUTPUTS = {"Y", "X", "Q", "Q_N"}


# Metal2 and Metal3 as extracted on the routed ECO, in pF per um.
WIRE_CAP = 0.0002
DEFAULT_PIN_CAP = 0.003


def read_liberty(paths):
    # Per cell: input pin capacitances and the worst output transition and delay over every arc, by load, at an
    # input transition of about a third of a nanosecond.
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell \(\"?(\w+)\"?\) \{", text):
            depth, index = 0, match.end() - 1
            while True:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            body = text[match.end():index]
            pins = {pin: float(cap) for pin, cap in
                    re.findall(r"pin \(\"?(\w+)\"?\) \{[^{}]*?direction : \"?input\"?;[^{}]*?capacitance : ([\d.]+)", body)}
            cells[match.group(1)] = {"pins": pins}
            for kind, pattern in (("transition", "(?:rise|fall)_transition"), ("delay", "cell_(?:rise|fall)")):
                table = None
                for caps, values in re.findall(pattern + r" \(\w+\) \{\s*index_1 \(\"[^\"]*\"\);\s*"
                                               r"index_2 \(\"([^\"]*)\"\);\s*values \(([^;]*)\)", body):
                    rows = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", values)]
                    row = rows[min(3, len(rows) - 1)]
                    if table is None:
                        table = ([float(c) for c in caps.split(",")], row)
                    else:
                        table = (table[0], [max(a, b) for a, b in zip(table[1], row)])
                cells[match.group(1)][kind] = table
    return cells


def transition(library, master, cap, kind="transition"):
    table = library.get(master, {}).get(kind)
    if table is None:
        raise SystemExit(f"no {kind} table for {master} in the library")
    caps, values = table
    for index in range(1, len(caps)):
        if cap <= caps[index] or index == len(caps) - 1:
            low, high = caps[index - 1], caps[index]
            return values[index - 1] + (values[index] - values[index - 1]) * (cap - low) / (high - low)


def read_design(path, lef_paths):
    lef = {"layers": {}, "vias": {}, "macros": {}}
    for lef_path in lef_paths:
        layout.read_lef(lef_path, lef)
    return lef, layout.read_def(path, lef)


class Base:
    def __init__(self, lef, design):
        self.lef, self.design = lef, design
        self.pin_net = {}
        self.driver = {}
        self.raw_net = {}
        self.raw_inst = {layout.unescape(name): name for name in design["components"]}
        for raw, net in design["nets"].items():
            name = layout.unescape(raw)
            self.raw_net[name] = raw
            for inst, pin in net["connections"]:
                inst = layout.unescape(inst)
                self.pin_net[(inst, pin)] = name
                if inst != "PIN" and layout.pin_direction(design, lef, self.raw_inst[inst], pin) == "OUTPUT":
                    self.driver[name] = (inst, pin)
                if inst == "PIN":
                    self.driver.setdefault(name, ("PIN", pin))

    def centre(self, inst):
        master, place = self.design["components"][self.raw_inst[inst]]
        width, height = self.lef["macros"][master]["size"]
        x, y, orient = place
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        dbu = self.design["dbu"]
        return (x / dbu + width / 2, y / dbu + height / 2)

    def master(self, inst):
        return self.design["components"][self.raw_inst[inst]][0]

    def lower_only(self, net):
        # The net's wiring stays on Metal1 to Metal3, so the ECO may route it again whole.
        for item in self.design["nets"][self.raw_net[net]]["wires"]:
            layers = {layer for layer, _ in self.design["vias"].get(item[2], [])} if item[0] == "via" else {item[1]}
            if not layers or layers - LOWER:
                return False
        return True

    def root(self, net):
        # Back through buffers and inverters of a clock or reset tree to a port or the first other driver.
        for _ in range(64):
            inst, pin = self.driver.get(net, (None, None))
            if inst is None or inst == "PIN":
                return net
            if not CLOCK_REPEATER.match(self.master(inst)) and not self.master(inst).startswith("sg13g2_buf"):
                return net
            net = self.pin_net.get((inst, "A"), net)
        return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the base's final DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--list", required=True, help="spares used: group, cell, patch instance")
    parser.add_argument("--left", required=True, help="spares left per group")
    parser.add_argument("--edits", required=True, help="connection edits for the routing session")
    parser.add_argument("--patch-out", required=True, help="the patch with the diodes it takes, as antenna cells")
    parser.add_argument("--window", type=float, default=150.0,
                        help="spares are taken within this margin (um) of the box around the base cells on the patch's nets")
    parser.add_argument("--lib", nargs="+", required=True, help="the slow corner's cell library")
    parser.add_argument("--slew-target", type=float, default=0.7,
                        help="estimated transition (ns) above which a net takes a spare buffer; the limit is 0.75")
    parser.add_argument("--diode-span", type=float, default=200.0,
                        help="a new net whose pins span more than this (um, half perimeter) takes a diode")
    args = parser.parse_args()

    lef, design = read_design(args.def_path, args.lef)
    base = Base(lef, design)
    ports, cells, assigns, comments = read_module(args.patch)

    # FREE SPARES
    # A spare is free while every input sits on its group's tie net and no output is on a net of its own, the
    # flops' Q and scan chain aside.
    spares = {}
    for inst in base.raw_inst:
        match = SPARE.match(inst)
        if not match:
            continue
        group, cell = int(match.group(1)), base.master(inst)
        if cell in ("sg13g2_tielo", "sg13g2_tiehi"):
            continue
        tie = f"spare_g{group:02d}_lo"
        inputs = [pin for pin in SPARE_PINS.get(cell, ("A",)) if pin not in OUTPUTS and pin not in ("CLK", "RESET_B")]
        free = all(base.pin_net.get((inst, pin)) == tie for pin in inputs)
        if cell != "sg13g2_sdfrbp_1":
            free = free and all((inst, pin) not in base.pin_net for pin in OUTPUTS)
        spares[inst] = {"group": group, "cell": cell, "free": free, "place": base.centre(inst), "tie": tie}
    if not spares:
        raise SystemExit("no spare cell in the DEF")

    # ANCHORS
    # A patch cell is drawn to the base's cells on its nets: the drivers of the existing nets it reads and the
    # instances whose pins it takes. Cells that only touch other patch cells follow the places chosen for those.
    outputs = {port: port for port, kind in ports.items() if kind == "output"}
    joined = dict(assigns)
    net_cells = {}
    for name, master, connections in cells:
        for pin, net in connections.items():
            net_cells.setdefault(net, []).append(name)

    def base_anchors(connections):
        points = []
        for pin, net in connections.items():
            if pin in ("CLK", "RESET_B"):
                continue
            if net in outputs:
                points.append(base.centre(net.rsplit("/", 1)[0]))
            elif net in base.driver and base.driver[net][0] != "PIN" and net not in ("clk", "pclk"):
                points.append(base.centre(base.driver[net][0]))
        return points

    # CRITICAL CELLS
    # The cells that drive a cut pin, and their fan-in back to existing nets and patch registers, lie on paths that
    # go on through the base's own logic, so they are placed first, from the cut pin back, and drawn three times as
    # hard to the cut pins' cells as to anything else. A patch register that drives a cut pin brings its own fan-in
    # along, since its next state is formed from the base's late nets, and stops at the registers behind it.
    drivers = {}
    for name, master, connections in cells:
        for pin, net in connections.items():
            if pin in OUTPUTS:
                drivers[net] = name
    by_name = {name: (master, connections) for name, master, connections in cells}
    critical, pull, queue = [], {}, []
    for port in sorted(outputs):
        net = joined.get(port, port)
        if net in drivers:
            queue.append((drivers[net], base.centre(port.rsplit("/", 1)[0]), False))
    while queue:
        name, point, behind_register = queue.pop(0)
        master, connections = by_name[name]
        if master == "sg13g2_sdfrbp_1" and behind_register:
            continue
        pull.setdefault(name, []).append(point)
        if name in critical:
            continue
        critical.append(name)
        behind_register = behind_register or master == "sg13g2_sdfrbp_1"
        for pin, net in connections.items():
            if pin not in OUTPUTS and pin not in ("CLK", "RESET_B") and net in drivers:
                queue.append((drivers[net], point, behind_register))

    # WINDOW
    # Spares outside the box around the base cells that the patch reads and cuts, widened by the margin, are left
    # alone: a cell out there lengthens every path through it, and the greedy below can strand a whole lane there.
    anchor_points = [point for _, _, connections in cells for point in base_anchors(connections)]
    low_x = min(x for x, _ in anchor_points) - args.window
    high_x = max(x for x, _ in anchor_points) + args.window
    low_y = min(y for _, y in anchor_points) - args.window
    high_y = max(y for _, y in anchor_points) + args.window
    for spare in spares.values():
        x, y = spare["place"]
        spare["inside"] = spare["cell"] == "sg13g2_antennanp" or (low_x <= x <= high_x and low_y <= y <= high_y)

    taken = {}
    order = [(name, *by_name[name]) for name in critical]
    order += sorted((cell for cell in cells if cell[0] not in critical), key=lambda cell: -len(base_anchors(cell[2])))
    for round_number in range(2):
        for name, master, connections in order:
            if name in taken and round_number == 0:
                continue
            points = base_anchors(connections) + 3 * pull.get(name, [])
            for pin, net in connections.items():
                points += [spares[taken[other]]["place"] for other in net_cells.get(net, [])
                           if other != name and other in taken]
            if not points:
                continue
            if name in taken:
                spares[taken[name]]["free"] = True
            choices = [inst for inst, spare in spares.items()
                       if spare["free"] and spare["inside"] and spare["cell"] == master]
            if master == "sg13g2_sdfrbp_1":
                # A patch register's loads join its spare's Q net, which therefore may not reach above Metal3.
                clock, reset = connections.get("CLK"), connections.get("RESET_B")
                choices = [inst for inst in choices if base.root(base.pin_net[(inst, "CLK")]) == clock
                           and base.root(base.pin_net[(inst, "RESET_B")]) == base.root(reset)
                           and base.lower_only(base.pin_net[(inst, "Q")])]
            if not choices:
                raise SystemExit(f"no free spare {master} within the window for {name}" +
                                 (f" on clock {connections.get('CLK')}" if master == "sg13g2_sdfrbp_1" else ""))
            best = min(choices, key=lambda inst: (sum(abs(spares[inst]["place"][0] - x) + abs(spares[inst]["place"][1] - y)
                                                      for x, y in points), inst))
            taken[name] = best
            spares[best]["free"] = False
    missing = [name for name, _, _ in cells if name not in taken]
    if missing:
        raise SystemExit("patch cells with no anchor: " + ", ".join(missing))

    # REFINEMENT
    # The greedy places a cell before most of its neighbours, so a cell whose type runs short nearby can be left far
    # off with a chain of long wires behind it. Moves to a free spare of the same type, and swaps of two cells of one
    # type, are then taken while they shorten the patch's wiring (half perimeters), the critical cells' nets counted
    # twice.
    fixed, members = {}, {}
    for name, master, connections in cells:
        for pin, net in connections.items():
            if master == "sg13g2_sdfrbp_1" and pin in ("CLK", "RESET_B"):
                continue
            net = joined.get(net, net)
            members.setdefault(net, set()).add(name)
            points = fixed.setdefault(net, [])
            if net in outputs and not points:
                points.append(base.centre(net.rsplit("/", 1)[0]))
            elif net in base.driver and base.driver[net][0] != "PIN" and not points:
                points.append(base.centre(base.driver[net][0]))
    for port in outputs:
        net = joined.get(port, port)
        if net != port and net in fixed:
            fixed[net].append(base.centre(port.rsplit("/", 1)[0]))
    weight = {net: 2 if any(name in critical for name in names) else 1 for net, names in members.items()}
    cell_nets = {}
    for net, names in members.items():
        for name in names:
            cell_nets.setdefault(name, set()).add(net)

    def length(net):
        points = fixed[net] + [spares[taken[name]]["place"] for name in members[net]]
        xs, ys = [x for x, _ in points], [y for _, y in points]
        return weight[net] * (max(xs) - min(xs) + max(ys) - min(ys))

    def eligible(name, inst):
        master, connections = by_name[name]
        if spares[inst]["cell"] != master:
            return False
        if master != "sg13g2_sdfrbp_1":
            return True
        return (base.root(base.pin_net[(inst, "CLK")]) == connections.get("CLK")
                and base.root(base.pin_net[(inst, "RESET_B")]) == base.root(connections.get("RESET_B"))
                and base.lower_only(base.pin_net[(inst, "Q")]))

    holder = {inst: name for name, inst in taken.items()}
    for _ in range(50):
        improved = False
        for name, master, _ in cells:
            current = taken[name]
            best = (0.0, None)
            for inst, spare in spares.items():
                if inst == current or spare["cell"] != master or not spare["inside"] or not (spare["free"] or inst in holder):
                    continue
                other = holder.get(inst)
                if not eligible(name, inst) or (other and not eligible(other, current)):
                    continue
                nets = cell_nets[name] | (cell_nets[other] if other else set())
                before = sum(length(net) for net in nets)
                taken[name] = inst
                if other:
                    taken[other] = current
                delta = sum(length(net) for net in nets) - before
                taken[name] = current
                if other:
                    taken[other] = inst
                if delta < best[0] - 1e-6:
                    best = (delta, inst)
            if best[1] is None:
                continue
            inst, other = best[1], holder.get(best[1])
            taken[name] = inst
            holder[inst] = name
            spares[inst]["free"] = False
            if other:
                taken[other] = current
                holder[current] = other
            else:
                del holder[current]
                spares[current]["free"] = True
            improved = True
        if not improved:
            break

    # BUFFERS
    # A net is judged by its driver's slow-corner output transition at the net's load: the pins' capacitance and a
    # wire of the pins' half perimeter. A one-times spare gate, or a weak base cell such as an a221oi, reaches about
    # 200 um within the target, a dlygate4sd3_1 about 450 um and a buf_4 over a millimetre, so a fixed length missed
    # short nets on weak drivers and wasted buf_4 on strong ones.
    library = read_liberty(args.lib)

    def load_cap(points, pins):
        xs, ys = [x for x, _ in points], [y for _, y in points]
        return WIRE_CAP * (max(xs) - min(xs) + max(ys) - min(ys)) + sum(pins)

    def pin_cap(master, pin):
        return library.get(master, {}).get("pins", {}).get(pin, DEFAULT_PIN_CAP)

    def slew(master, source, sinks, routed=None, kind="transition"):
        if routed is None:
            return transition(library, master, load_cap([source] + [point for point, _ in sinks],
                                                         [cap for _, cap in sinks]), kind)
        # A base net keeps its routed wire, and the patch's loads hang off its pin nearest to them.
        wire, kept = routed
        if not sinks:
            return transition(library, master, WIRE_CAP * wire + sum(cap for _, cap in kept), kind)
        points = [point for point, _ in sinks]
        middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        tap = min([source] + [point for point, _ in kept],
                  key=lambda point: abs(point[0] - middle[0]) + abs(point[1] - middle[1]))
        return transition(library, master, WIRE_CAP * wire + load_cap([tap] + points, [cap for _, cap in sinks])
                          + sum(cap for _, cap in kept), kind)

    def routed_length(net):
        dbu, length = base.design["dbu"], 0.0
        for item in base.design["nets"][base.raw_net[net]]["wires"]:
            if item[0] == "wire" and len(item) > 5 and item[4] and item[5]:
                length += abs(item[5][0] - item[4][0]) + abs(item[5][1] - item[4][1])
        return length / dbu

    def patch_sinks(net, names):
        sinks = []
        for name in names:
            master, connections = by_name[name]
            for pin, value in connections.items():
                if pin not in OUTPUTS and joined.get(value, value) == net:
                    sinks.append((spares[taken[name]]["place"], pin_cap(master, pin)))
        return sinks

    def base_sinks(net):
        if net not in base.raw_net:
            return []
        sinks = []
        for inst, pin in base.design["nets"][base.raw_net[net]]["connections"]:
            inst = layout.unescape(inst)
            if inst == "PIN" or (inst, pin) == base.driver.get(net) or (inst, pin) in cut_pins:
                continue
            sinks.append((base.centre(inst), pin_cap(base.master(inst), pin)))
        return sinks

    cut_pins = {tuple(port.rsplit("/", 1)) for port in outputs}
    wanted = []
    for net in sorted(members):
        if net in outputs or any(net == joined.get(port) for port in outputs):
            continue
        driving = [name for name in members[net] if any(pin in OUTPUTS and joined.get(value, value) == net
                                                        for pin, value in by_name[name][1].items())]
        if driving:
            source, master = spares[taken[driving[0]]]["place"], by_name[driving[0]][0]
        elif net in base.driver and base.driver[net][0] != "PIN":
            source, master = base.centre(base.driver[net][0]), base.master(base.driver[net][0])
        else:
            continue
        loads = [name for name in members[net] if name not in driving]
        moved = patch_sinks(net, loads)
        if driving:
            kept, routed = [], None
            estimate = slew(master, source, moved)
        else:
            kept = base_sinks(net)
            routed = (routed_length(net), kept)
            estimate = slew(master, source, moved, routed)
        if estimate > args.slew_target and moved:
            wanted.append((weight[net] == 1, -estimate, net, source, master, loads, kept, moved, routed))

    # A buffer goes where the driver's remaining net and the buffer's own net are both estimated under the target,
    # at the least estimated delay through the two. The counted events' cones go first and take only buf_4, the net
    # with the fewest spares that would do first, so that a net beside the merge is not left without one by a net
    # that could have used another. A dlygate4sd3_1 drives like a buf_1 but adds about a nanosecond at the slow
    # corner, so it serves the flag logic and the cones' nets that no buf_4 can serve. Where no spare keeps both
    # halves under the target, the one that leaves the lower of the two worst is taken.
    def options(item, kinds):
        _, estimate, net, source, master, loads, kept, moved, routed = item
        found = []
        for inst, spare in spares.items():
            if not spare["free"] or spare["cell"] not in kinds:
                continue
            place, cell = spare["place"], spare["cell"]
            sink = [(place, pin_cap(cell, "A"))]
            worse = max(slew(master, source, sink, routed), slew(cell, place, moved))
            if worse >= -estimate:
                continue
            delay = slew(master, source, sink, routed, "delay") + slew(cell, place, moved, None, "delay")
            found.append((worse > args.slew_target, delay, worse, inst))
        return sorted(found)

    def insert(item, choice):
        _, estimate, net, source, master, loads, kept, moved, routed = item
        over, _, worse, buffer_inst = choice
        if over:
            print(f"spares: {net} still estimated at {worse:.2f} ns with the best spare buffer left")
        buffer_master = spares[buffer_inst]["cell"]
        name = f"rev2_b{len(buffers) + 1}"
        buffered = f"rev2_buffered{len(buffers) + 1}"
        for load in loads:
            connections = by_name[load][1]
            for pin, value in connections.items():
                if pin not in OUTPUTS and joined.get(value, value) == net:
                    connections[pin] = buffered
        cells.append((name, buffer_master, {"A": net, "X": buffered}))
        by_name[name] = (buffer_master, cells[-1][2])
        taken[name] = buffer_inst
        spares[buffer_inst]["free"] = False
        buffers.append((net, -estimate, buffer_inst))

    buffers, later = [], []
    cones = sorted((item for item in wanted if not item[0]), key=lambda item: item[1:3])
    while cones:
        ranked = []
        for item in cones:
            good = [choice for choice in options(item, ("sg13g2_buf_4",)) if not choice[0]]
            ranked.append((len(good) if good else len(spares), item[1], item[2], item, good))
        _, _, _, item, good = min(ranked, key=lambda entry: entry[:3])
        cones.remove(item)
        if good:
            insert(item, good[0])
        else:
            later.append(item)
    for item in later + sorted((item for item in wanted if item[0]), key=lambda item: item[1:3]):
        found = options(item, ("sg13g2_buf_4", "sg13g2_dlygate4sd3_1"))
        if not found:
            print(f"spares: no spare buffer for {item[2]}, estimated at {-item[1]:.2f} ns")
            continue
        insert(item, found[0])
    for net, estimate, inst in buffers:
        print(f"spares: {net} buffered by {inst}, estimated at {estimate:.2f} ns unbuffered")

    # EDITS
    # New nets are named after the patch's nets; a cut pin's new net after its index among the outputs.
    new_names = {}
    for index, port in enumerate(sorted(outputs)):
        new_names[port] = f"rev2_cut{index}"
    edits = {"disconnect": [], "connect": [], "new_nets": [], "cut_nets": [], "tie_nets": [], "input_nets": [],
             "diodes": [], "spares": {}}

    # A patch register's output is its spare flop's Q net, which stays in the scan chain and gains the patch's loads.
    patch_nets = {}                     # the DEF's new or rerouted net -> the patch's net
    flop_outputs = {}
    for name, master, connections in cells:
        if master == "sg13g2_sdfrbp_1" and "Q" in connections:
            flop_outputs[connections["Q"]] = base.pin_net[(taken[name], "Q")]
    for name, master, connections in cells:
        inst = taken[name]
        edits["spares"][name] = inst
        for pin, net in connections.items():
            if master == "sg13g2_sdfrbp_1" and pin in ("CLK", "RESET_B", "Q"):
                continue
            target = flop_outputs.get(joined.get(net, net), joined.get(net, net))
            if target in outputs:
                target_name = new_names[target]
            elif target in base.driver:
                target_name = target
                if target not in edits["input_nets"]:
                    edits["input_nets"].append(target)
            else:
                target_name = f"rev2_{target.removeprefix('rev2_')}"
            old = base.pin_net.get((inst, pin))
            if old is not None:
                edits["disconnect"].append([inst, pin, old])
                if old == spares[inst]["tie"] and old not in edits["tie_nets"]:
                    edits["tie_nets"].append(old)
            edits["connect"].append([inst, pin, target_name])
            patch_nets.setdefault(target_name, net)
            if target_name not in base.raw_net and target_name not in edits["new_nets"]:
                edits["new_nets"].append(target_name)
    for port in sorted(outputs):
        inst, pin = port.rsplit("/", 1)
        old = base.pin_net.get((inst, pin))
        if old is None:
            raise SystemExit(f"cut pin {port} is on no net of the base")
        edits["disconnect"].append([inst, pin, old])
        if old not in edits["cut_nets"]:
            edits["cut_nets"].append(old)
        target = joined.get(port)
        if joined.get(port, port) in flop_outputs:
            flop_net = flop_outputs[joined.get(port, port)]
            edits["connect"].append([inst, pin, flop_net])
            patch_nets.setdefault(flop_net, joined.get(port, port))
            if flop_net not in edits["input_nets"]:
                edits["input_nets"].append(flop_net)
        elif target in outputs:
            edits["connect"].append([inst, pin, new_names[target]])
        elif target is not None:
            edits["connect"].append([inst, pin, target])
            if target not in edits["input_nets"]:
                edits["input_nets"].append(target)
        else:
            edits["connect"].append([inst, pin, new_names[port]])
            patch_nets.setdefault(new_names[port], port)
            if new_names[port] not in edits["new_nets"]:
                edits["new_nets"].append(new_names[port])

    # DIODES
    # A new net whose pins span far gets a diode of the group with one free nearest the input that lies farthest from
    # the driver, where the long wire ends at a gate.
    diode_nets = {}
    for net in edits["new_nets"]:
        pins = [(inst, pin) for inst, pin, target in edits["connect"] if target == net]
        sources = [base.centre(inst) for inst, pin in pins if pin in OUTPUTS]
        sinks = [base.centre(inst) for inst, pin in pins if pin not in OUTPUTS]
        points = sources + sinks
        if not sources or not sinks:
            continue
        span = (max(p[0] for p in points) - min(p[0] for p in points)) + (max(p[1] for p in points) - min(p[1] for p in points))
        if span <= args.diode_span:
            continue
        source = sources[0]
        far = max(sinks, key=lambda point: abs(point[0] - source[0]) + abs(point[1] - source[1]))
        choices = [inst for inst, spare in spares.items() if spare["free"] and spare["cell"] == "sg13g2_antennanp"]
        if not choices:
            raise SystemExit(f"no free diode for {net}")
        diode = min(choices, key=lambda inst: (abs(spares[inst]["place"][0] - far[0]) + abs(spares[inst]["place"][1] - far[1]), inst))
        # A diode far from the gate would only lengthen the net; the router's antenna check judges the net then.
        if abs(spares[diode]["place"][0] - far[0]) + abs(spares[diode]["place"][1] - far[1]) > args.diode_span / 2:
            continue
        spares[diode]["free"] = False
        edits["disconnect"].append([diode, "A", spares[diode]["tie"]])
        edits["connect"].append([diode, "A", net])
        edits["diodes"].append([diode, net])
        taken[f"rev2_d{len(edits['diodes'])}"] = diode
        diode_nets[f"rev2_d{len(edits['diodes'])}"] = net
        if spares[diode]["tie"] not in edits["tie_nets"]:
            edits["tie_nets"].append(spares[diode]["tie"])
    json.dump(edits, open(args.edits, "w"), indent=1)

    # PATCH AS PLACED
    # The spare check reads every spare taken from one netlist, so the buffers and diodes join the patch.
    for name, net in diode_nets.items():
        cells.append((name, "sg13g2_antennanp", {"A": patch_nets[net]}))
    inputs = sorted(port for port, kind in ports.items() if kind == "input")
    cut = sorted(port for port, kind in ports.items() if kind == "output")
    wires = sorted({net for _, _, connections in cells for net in connections.values()}
                   - set(inputs) - set(cut) - {"clk", "pclk"})
    with open(args.patch_out, "w") as out:
        out.write(f"// generated by flow/scripts/rev2_spares.py from {args.patch}, with the buffers and diodes that the "
                  "spares added\n")
        for comment in comments:
            out.write(comment + "\n")
        out.write("module rev2_patch (\n  " + ",\n  ".join(verilog_name(p) for p in inputs + cut) + ");\n")
        for net in inputs:
            out.write(f"  input {verilog_name(net)};\n")
        for net in cut:
            out.write(f"  output {verilog_name(net)};\n")
        for net in wires:
            out.write(f"  wire {verilog_name(net)};\n")
        for name, master, connections in cells:
            text = ", ".join(f".{pin}({verilog_name(net)})" for pin, net in connections.items())
            out.write(f"  {master} {verilog_name(name)} ({text});\n")
        for left, right in assigns:
            out.write(f"  assign {verilog_name(left)} = {verilog_name(right)};\n")
        out.write("endmodule\n")

    with open(args.list, "w") as out:
        out.write(f"# generated by flow/scripts/rev2_spares.py from {args.patch}\n")
        out.write("# group  spare cell  patch instance\n")
        for name, inst in sorted(taken.items(), key=lambda item: (spares[item[1]]["group"], item[1])):
            out.write(f"g{spares[inst]['group']:02d} {inst} {name}\n")
    groups = sorted({spare["group"] for spare in spares.values()})
    with open(args.left, "w") as out:
        out.write("group  free spares by type\n")
        for group in groups:
            members = [spare for spare in spares.values() if spare["group"] == group]
            counts = {}
            for spare in members:
                if spare["free"]:
                    short = spare["cell"].removeprefix("sg13g2_")
                    counts[short] = counts.get(short, 0) + 1
            used = sum(1 for spare in members if not spare["free"])
            out.write(f"g{group:02d}  used {used}  " + " ".join(f"{cell} {n}" for cell, n in sorted(counts.items())) + "\n")
    print(open(args.list).read(), end="")
    print(f"spares: {len(taken)} used in {len({spares[i]['group'] for i in taken.values()})} groups; "
          f"{len(edits['new_nets'])} new nets, {len(edits['cut_nets'])} cut nets, {len(edits['input_nets'])} input "
          f"nets, {len(edits['tie_nets'])} tie nets, {len(edits['diodes'])} diodes")


if __name__ == "__main__":
    main()
