#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

from netlist import NetlistError, lef_pins, read_netlist

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
CELL_LEF = os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")
SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                        "RM_IHPSG13_1P_256x32_c2_bm_bist.lef")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

LINK_LIMIT = 3                   # registers, slicer to the neighbor's edge input
LOOP_LIMIT = 14                  # cycles, interpolator input register to phase register
SLICER = re.compile(r"^u_front\.u_slicer\.")
REGISTER = re.compile(r"^sg13g2_s?df\w+$")
REPEATER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
DIODE = re.compile(r"^sg13g2_antennanp$")
LINK_BITS = [f"dec_{{}}[{bit}]" for bit in range(4)] + ["stb_{}"]
MAX_LEVELS = 6


class CheckError(Exception):
    pass


# NETLIST GRAPH

class Graph:
    def __init__(self, module, pins):
        self.module = module
        self.pins = pins
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, connections) in module.instances.items():
            directions = pins.get(cell)
            if directions is None:
                raise CheckError(f"cell {cell} of {name} is in no LEF")
            for pin, net in connections.items():
                net = module.resolve(net)
                if directions.get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def cell(self, instance):
        return self.module.instances[instance][0]

    def net(self, instance, pin):
        return self.module.resolve(self.module.instances[instance][1].get(pin, ""))

    def fanin_registers(self, net):
        # Registers whose outputs reach a net through logic alone, and the input ports met on the way.
        registers, ports, queue, seen = set(), set(), [net], set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.module.ports.get(net) == "input":
                ports.add(net)
                continue
            if net not in self.driver:
                continue
            instance, _ = self.driver[net]
            cell = self.cell(instance)
            if REGISTER.match(cell) or cell.startswith("RM_"):
                registers.add(instance)
                continue
            for pin, direction in self.pins[cell].items():
                if direction == "INPUT" and pin in self.module.instances[instance][1]:
                    queue.append(self.net(instance, pin))
        return registers, ports

    def fanout_registers(self, net):
        # Register inputs reached from a net through logic alone, by pin.
        reached, queue, seen = set(), [net], set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, ()):
                cell = self.cell(instance)
                if REGISTER.match(cell) or cell.startswith("RM_"):
                    reached.add((instance, pin))
                    continue
                for out_pin, direction in self.pins[cell].items():
                    if direction == "OUTPUT" and out_pin in self.module.instances[instance][1]:
                        queue.append(self.net(instance, out_pin))
        return reached


def registers_to_slicer(graph, port):
    # Register levels from the slicer register to an output port, the slicer's own level included.
    level, path = graph.fanin_registers(graph.module.resolve(port))[0], []
    for depth in range(1, MAX_LEVELS + 1):
        if not level:
            return None, path
        path.append(sorted(level)[0])
        slicer = sorted(r for r in level if SLICER.match(r))
        if slicer:
            path[-1] = slicer[0]
            return depth, path
        following = set()
        for register in level:
            following |= graph.fanin_registers(graph.net(register, "D"))[0]
        level = following
    return None, path


def registers_from_port(graph, port):
    reached = graph.fanout_registers(graph.module.resolve(port))
    data = sorted(instance for instance, pin in reached if pin == "D")
    other = sorted(f"{instance}/{pin}" for instance, pin in reached if pin != "D")
    return data, other


# CHANNELS AT THE TOP

def channel(graph, start):
    # What a lane's link output reaches at the top through buffers; antenna diodes are passed over.
    ends, repeaters, others, queue, seen = [], [], [], [start], set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in graph.loads.get(net, ()):
            cell = graph.cell(instance)
            if cell == "rdc_lane":
                ends.append(f"{instance}/{pin}")
            elif DIODE.match(cell):
                continue
            elif REPEATER.match(cell):
                repeaters.append(instance)
                queue.append(graph.net(instance, "X"))
            else:
                others.append((instance, cell))
                ends.append(f"{instance}/{pin}")
    return ends, repeaters, others


def tied_low(graph, net):
    if net == "1'b0":
        return True
    driver = graph.driver.get(net)
    return bool(driver) and graph.cell(driver[0]) == "sg13g2_tielo"


# TIMING LOOP

def timing_loop(script, build, jobs):
    if not os.path.isfile(script):
        raise CheckError(f"missing {script}")
    command = [sys.executable, script, "--build", build, "--jobs", str(jobs)]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=3600, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise CheckError("the timing loop measurement ran out of time")
    output = run.stdout + run.stderr
    match = re.search(r"^loop latency (\d+) cycles, (\d+) through a skip, limit (\d+)$", output, re.M)
    if run.returncode != 0 or not match:
        tail = "\n".join(output.strip().splitlines()[-6:])
        raise CheckError(f"the timing loop measurement failed (status {run.returncode}):\n{tail}")
    return int(match.group(1)), int(match.group(2)), output


def main():
    parser = argparse.ArgumentParser(description="Decision link and timing loop latency.")
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--loop-script", default=os.path.join(ROOT, "tests", "unit", "front", "loop_latency.py"))
    parser.add_argument("--loop-build", default="build/checks/loop_latency")
    parser.add_argument("--skip-loop", action="store_true", help="structure only; the check then fails")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--report", default="build/checks/latency.rpt")
    args = parser.parse_args()

    lines, problems = [], []
    try:
        for path in (args.lane_netlist, args.top_netlist, CELL_LEF, SRAM_LEF):
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
        pins = lef_pins([CELL_LEF, SRAM_LEF])
        modules = read_netlist([args.lane_netlist, args.top_netlist])
        if "rdc_lane" not in modules or "rdc_top" not in modules:
            raise CheckError("the netlists hold no rdc_lane or no rdc_top")
        lane = Graph(modules["rdc_lane"], pins)
        pins["rdc_lane"] = {pin: "OUTPUT" if kind == "output" else "INPUT"
                            for pin, kind in modules["rdc_lane"].ports.items()}
        top = Graph(modules["rdc_top"], pins)

        # LANE
        lines += [f"Decision link in {args.lane_netlist}", "",
                  f"{'port':18} {'registers':>9}  path"]
        out_levels, in_levels = [], []
        for side in ("xtn", "xts"):
            for bit in LINK_BITS:
                port = f"{side}_{bit.format('out')}"
                count, path = registers_to_slicer(lane, port)
                if count is None:
                    problems.append(f"{port}: no slicer register within {MAX_LEVELS} register levels")
                else:
                    out_levels.append(count)
                lines.append(f"{port:18} {count if count else '-':>9}  {' <- '.join(reversed(path))}")
        for side in ("xtn", "xts"):
            for bit in LINK_BITS:
                port = f"{side}_{bit.format('in')}"
                data, other = registers_from_port(lane, port)
                if other:
                    problems.append(f"{port} reaches register pins other than D: {other[:3]}")
                if not data:
                    problems.append(f"{port} reaches no register")
                else:
                    in_levels.append(1)
                lines.append(f"{port:18} {1 if data else '-':>9}  {', '.join(data[:2])}")

        # TOP
        lines += ["", f"Channels in {args.top_netlist}", ""]
        lanes = sorted(name for name, (cell, _) in modules["rdc_top"].instances.items() if cell == "rdc_lane")
        if len(lanes) != 4:
            problems.append(f"{len(lanes)} lane instances at the top")
        channel_registers = 0
        for index in range(len(lanes) - 1):
            pairs = (("xts", "xtn", index, index + 1), ("xtn", "xts", index + 1, index))
            for out_side, in_side, source, target in pairs:
                for bit in LINK_BITS:
                    out_pin, in_pin = f"{out_side}_{bit.format('out')}", f"{in_side}_{bit.format('in')}"
                    ends, repeaters, others = channel(top, top.net(f"u_lane{source}", out_pin))
                    registers = [instance for instance, cell in others if REGISTER.match(cell)]
                    channel_registers = max(channel_registers, len(registers))
                    wanted = f"u_lane{target}/{in_pin}"
                    if ends != [wanted] or others:
                        problems.append(f"u_lane{source}/{out_pin} reaches {ends} through "
                                        f"{[f'{i} ({c})' for i, c in others[:3]]}, {wanted} asked")
                    lines.append(f"u_lane{source}/{out_pin:14} -> {wanted:24} {len(repeaters)} buffers")
        for lane_name, pin_side in (("u_lane0", "xtn"), ("u_lane3", "xts")):
            for bit in LINK_BITS:
                pin = f"{pin_side}_{bit.format('in')}"
                if not tied_low(top, top.net(lane_name, pin)):
                    problems.append(f"{lane_name}/{pin} is not tied low")

        link = (max(out_levels) if out_levels else 0) + channel_registers + (max(in_levels) if in_levels else 0)
        lines += ["", f"Decision link: {max(out_levels, default=0)} registers in the sending lane, {channel_registers} "
                      f"in the channel, {max(in_levels, default=0)} in the receiving lane, {link} in all, "
                      f"limit {LINK_LIMIT}"]
        if link > LINK_LIMIT:
            problems.append(f"decision link of {link} registers, limit {LINK_LIMIT}")

        # TIMING LOOP
        if args.skip_loop:
            problems.append("timing loop not measured (--skip-loop)")
            lines.append("Timing loop: not measured")
        else:
            direct, through_skip, output = timing_loop(args.loop_script, args.loop_build, args.jobs)
            lines += ["", "Timing loop, measured by simulation of the front end's RTL:"] + \
                     [f"  {line}" for line in output.strip().splitlines()]
            for label, value in (("timing loop", direct), ("timing loop through a skip", through_skip)):
                if value > LOOP_LIMIT:
                    problems.append(f"{label} of {value} cycles, limit {LOOP_LIMIT}")
    except (CheckError, NetlistError, OSError, KeyError) as error:
        print(f"FAIL latency_check: {type(error).__name__}: {error}")
        return 1

    lines += [""] + (["Faults"] + [f"  {p}" for p in problems] if problems else ["No faults"])
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    open(args.report, "w").write("\n".join(lines) + "\n")
    for problem in problems:
        print(f"FAIL {problem}")
    loop = "not measured" if args.skip_loop else f"{direct} cycles ({through_skip} through a skip)"
    verdict = "FAIL" if problems else "PASS"
    print(f"{verdict} latency_check: decision link {link} registers (limit {LINK_LIMIT}), timing loop {loop} "
          f"(limit {LOOP_LIMIT}); report {args.report}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
