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
from rev2_patch import SPARE_PINS, read_module  # noqa: E402

SPARE = re.compile(r"^spare_g(\d+)_(.+?)(?:_([ab]))?$")
CLOCK_REPEATER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
OUTPUTS = {"Y", "X", "Q", "Q_N"}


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
    parser.add_argument("--diode-span", type=float, default=200.0,
                        help="a new net whose pins span more than this (um, half perimeter) takes a diode")
    args = parser.parse_args()

    lef, design = read_design(args.def_path, args.lef)
    base = Base(lef, design)
    ports, cells, assigns, _ = read_module(args.patch)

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
            if net in outputs:
                points.append(base.centre(net.rsplit("/", 1)[0]))
            elif net in base.driver and base.driver[net][0] != "PIN" and net not in ("clk", "pclk"):
                points.append(base.centre(base.driver[net][0]))
        return points

    # CRITICAL CELLS
    # The cells that drive a cut pin, and their fan-in back to existing nets and patch registers, lie on paths that
    # go on through the base's own logic, so they are placed first, from the cut pin back, and drawn three times as
    # hard to the cut pins' cells as to anything else.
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
            queue.append((drivers[net], base.centre(port.rsplit("/", 1)[0])))
    while queue:
        name, point = queue.pop(0)
        pull.setdefault(name, []).append(point)
        if name in critical:
            continue
        critical.append(name)
        master, connections = by_name[name]
        if master == "sg13g2_sdfrbp_1":
            continue
        for pin, net in connections.items():
            if pin not in OUTPUTS and net in drivers:
                queue.append((drivers[net], point))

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
            choices = [inst for inst, spare in spares.items() if spare["free"] and spare["cell"] == master]
            if master == "sg13g2_sdfrbp_1":
                clock, reset = connections.get("CLK"), connections.get("RESET_B")
                choices = [inst for inst in choices if base.root(base.pin_net[(inst, "CLK")]) == clock
                           and base.root(base.pin_net[(inst, "RESET_B")]) == base.root(reset)]
            if not choices:
                raise SystemExit(f"no free spare {master} for {name}" +
                                 (f" on clock {connections.get('CLK')}" if master == "sg13g2_sdfrbp_1" else ""))
            best = min(choices, key=lambda inst: (sum(abs(spares[inst]["place"][0] - x) + abs(spares[inst]["place"][1] - y)
                                                      for x, y in points), inst))
            taken[name] = best
            spares[best]["free"] = False
    missing = [name for name, _, _ in cells if name not in taken]
    if missing:
        raise SystemExit("patch cells with no anchor: " + ", ".join(missing))

    # EDITS
    # New nets are named after the patch's nets; a cut pin's new net after its index among the outputs.
    new_names = {}
    for index, port in enumerate(sorted(outputs)):
        new_names[port] = f"rev2_cut{index}"
    edits = {"disconnect": [], "connect": [], "new_nets": [], "cut_nets": [], "tie_nets": [], "input_nets": [],
             "diodes": [], "spares": {}}

    # A patch register's output is its spare flop's Q net, which stays in the scan chain and gains the patch's loads.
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
        if target in outputs:
            edits["connect"].append([inst, pin, new_names[target]])
        elif target is not None:
            edits["connect"].append([inst, pin, target])
            if target not in edits["input_nets"]:
                edits["input_nets"].append(target)
        else:
            edits["connect"].append([inst, pin, new_names[port]])
            if new_names[port] not in edits["new_nets"]:
                edits["new_nets"].append(new_names[port])

    # DIODES
    # A new net whose pins span far gets a diode of the nearest group with one free.
    for net in edits["new_nets"]:
        points = [base.centre(inst) for inst, pin, target in edits["connect"] if target == net]
        span = (max(p[0] for p in points) - min(p[0] for p in points)) + (max(p[1] for p in points) - min(p[1] for p in points))
        if span <= args.diode_span:
            continue
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        choices = [inst for inst, spare in spares.items() if spare["free"] and spare["cell"] == "sg13g2_antennanp"]
        if not choices:
            raise SystemExit(f"no free diode for {net}")
        diode = min(choices, key=lambda inst: abs(spares[inst]["place"][0] - centre[0]) + abs(spares[inst]["place"][1] - centre[1]))
        spares[diode]["free"] = False
        edits["disconnect"].append([diode, "A", spares[diode]["tie"]])
        edits["connect"].append([diode, "A", net])
        edits["diodes"].append([diode, net])
        taken[f"diode of {net}"] = diode
        if spares[diode]["tie"] not in edits["tie_nets"]:
            edits["tie_nets"].append(spares[diode]["tie"])
    json.dump(edits, open(args.edits, "w"), indent=1)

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
