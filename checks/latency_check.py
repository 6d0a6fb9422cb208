#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

from netlist import NetlistError, lef_pins, read_netlist

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
CELL_LEF = os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")
SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                        "RM_IHPSG13_1P_256x32_c2_bm_bist.lef")

LINK_LIMIT = 3                   # registers, slicer to the neighbor's edge input
LOOP_LIMIT = 14                  # cycles, interpolator input register to phase register
SLICER = re.compile(r"^u_front\.u_slicer\.")
LOOP_START = re.compile(r"^u_front\.u_interp\.history\[[0-7]\]\$")
LOOP_END = re.compile(r"^u_front\.u_phase\.(mu\[\d+\]|b)\$")
SKIP_FLAG = re.compile(r"^u_front\.u_phase\.skip_pending\$")
HANG_UP = re.compile(r"^u_front\.u_hangup\.")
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

def register_loads(graph, register):
    # Registers whose D input a register reaches through logic alone. Scan and reset pins are left out,
    # because the scan chain links registers that the function does not.
    cell, connections = graph.module.instances[register]
    following = set()
    for pin, direction in graph.pins[cell].items():
        if direction == "OUTPUT" and pin in connections:
            following |= {instance for instance, load_pin in graph.fanout_registers(graph.net(register, pin))
                          if load_pin == "D"}
    return following


def loop_graph(graph):
    registers = [name for name, (cell, _) in graph.module.instances.items() if REGISTER.match(cell)]
    starts = sorted(name for name in registers if LOOP_START.match(name))
    ends = {name for name in registers if LOOP_END.match(name)}
    flags = {name for name in registers if SKIP_FLAG.match(name)}
    if len(starts) != 8 or len(ends) != 17 or len(flags) != 1:
        raise CheckError(f"{len(starts)} sample input register bits (8 asked), {len(ends)} phase register bits "
                         f"(17 asked) and {len(flags)} skip flags (1 asked)")

    # Walk forward from the sample input register and stop at the phase accumulator's registers.
    successors, queue = {}, list(starts)
    while queue:
        register = queue.pop()
        if register in successors:
            continue
        # The hang-up detector moves the phase by half a sample at most three times while the lane acquires, at the
        # end of a window of 128 symbols, so its registers carry no error of the loop and are left out of it.
        successors[register] = {name for name in register_loads(graph, register) if not HANG_UP.match(name)}
        if register in ends:
            continue
        # The skip flag holds the phase register for a cycle and also gates the interpolator, so only its
        # step into the phase register belongs to the loop path.
        if register in flags:
            successors[register] &= ends
            continue
        queue += [name for name in successors[register] if name not in successors]

    # Keep the registers from which the phase accumulator is reached.
    predecessors = defaultdict(set)
    for register, following in successors.items():
        for name in following:
            predecessors[name].add(register)
    kept, queue = set(), list(ends | flags)
    while queue:
        register = queue.pop()
        if register in kept:
            continue
        kept.add(register)
        queue += [name for name in predecessors[register] if name not in ends]
    edges = {register: {name for name in successors.get(register, ()) if name in kept}
             for register in kept if register not in ends}
    return starts, ends, flags, edges


def strongly_connected(edges):
    # Tarjan's components, iteratively; self-loops (accumulators) are dropped by the caller.
    index, low, stack, on_stack, components, counter = {}, {}, [], set(), [], 0
    for root in sorted(edges):
        if root in index:
            continue
        work = [(root, iter(sorted(edges.get(root, ()))))]
        index[root] = low[root] = counter
        counter += 1
        stack.append(root)
        on_stack.add(root)
        while work:
            node, children = work[-1]
            advanced = False
            for child in children:
                if child not in index:
                    index[child] = low[child] = counter
                    counter += 1
                    stack.append(child)
                    on_stack.add(child)
                    work.append((child, iter(sorted(edges.get(child, ())))))
                    advanced = True
                    break
                if child in on_stack:
                    low[node] = min(low[node], index[child])
            if advanced:
                continue
            work.pop()
            if work:
                low[work[-1][0]] = min(low[work[-1][0]], low[node])
            if low[node] == index[node]:
                component = []
                while True:
                    member = stack.pop()
                    on_stack.discard(member)
                    component.append(member)
                    if member == node:
                        break
                components.append(component)
    return components


def word(register):
    return re.sub(r"\[\d+\]$", "", register.split("$")[0])


def loop_paths(starts, ends, flags, edges):
    # Shortest and longest register paths from the sample input register, counted in registers after it.
    # The bits of an accumulator feed each other, so each such group is taken as one register, and a group
    # that spans two registers is a cycle inside the loop and a fault.
    inner = {register: following - {register} for register, following in edges.items()}
    starts = [start for start in starts if start in inner]
    groups = {}
    for component in strongly_connected(inner):
        words = sorted({word(member) for member in component})
        if len(words) > 1:
            raise CheckError(f"register cycle through {', '.join(words[:4])} inside the loop path")
        for member in component:
            groups[member] = words[0] if len(component) > 1 else member
    nodes = {groups.get(register, register) for register in set(inner) | ends}
    following = {node: set() for node in nodes}
    for register, names in inner.items():
        for name in names:
            if groups.get(name, name) != groups[register]:
                following[groups[register]].add(groups.get(name, name))

    order, state = [], set()
    for root in sorted(following):
        if root in state:
            continue
        work = [(root, iter(sorted(following[root])))]
        state.add(root)
        while work:
            node, children = work[-1]
            for child in children:
                if child not in state:
                    state.add(child)
                    work.append((child, iter(sorted(following[child]))))
                    break
            else:
                work.pop()
                order.append(node)
    order.reverse()

    flag = groups[next(iter(flags))]
    end_nodes = {groups.get(end, end) for end in ends}

    def walk(better):
        table = {groups[start]: (0, None) for start in starts}
        for node in order:
            if node not in table or node == flag:
                continue
            for name in following[node]:
                length = table[node][0] + 1
                if name not in table or better(length, table[name][0]):
                    table[name] = (length, node)
        return table

    def trace(table, end):
        path = [end]
        while table[path[-1]][1] is not None:
            path.append(table[path[-1]][1])
        return list(reversed(path))

    results = {}
    for label, better, pick in (("shortest", lambda new, old: new < old, min),
                                ("longest", lambda new, old: new > old, max)):
        table = walk(better)
        direct = [(table[end][0], end) for end in end_nodes if end in table]
        if not direct:
            raise CheckError("no register path from the sample input register reaches the phase register")
        if flag not in table or not following[flag] & end_nodes:
            raise CheckError("no register path reaches the phase register through the skip flag")
        length, end = pick(direct)
        skipped = trace(table, flag) + [sorted(following[flag] & end_nodes)[0]]
        results[label] = (length, len(skipped) - 1, trace(table, end), skipped)
    return results


def path_text(path):
    names = [name.split("$")[0] for name in path]
    return "\n".join(f"    {number:2}  {name}" for number, name in enumerate(names))


def main():
    parser = argparse.ArgumentParser(description="Decision link and timing loop latency.")
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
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
        starts, ends, flags, edges = loop_graph(lane)
        paths = loop_paths(starts, ends, flags, edges)
        direct, through_skip, short_direct, short_skip = paths["shortest"]
        longest, longest_skip, long_direct, long_skip = paths["longest"]
        lines += ["", f"Timing loop in {args.lane_netlist}, register paths from the sample input register "
                      f"({len(edges)} registers on them)", "",
                  f"shortest {direct} registers, {through_skip} through the skip flag",
                  f"longest  {longest} registers, {longest_skip} through the skip flag", "",
                  "  shortest path:", path_text(short_direct),
                  "  shortest path through the skip flag:", path_text(short_skip),
                  "  longest path:", path_text(long_direct),
                  "  longest path through the skip flag:", path_text(long_skip)]
        # The loop's latency is its pipeline: the shortest path, on which the newest sample travels. Longer paths
        # run through the interpolator's window and the equalizer's delay line, whose older entries are the filters'
        # memory, so they are reported and not judged.
        lines += ["", f"Judged: the pipeline, {direct} registers and {through_skip} through the skip flag, limit "
                      f"{LOOP_LIMIT}. Not judged: the filters' memory, up to {max(longest, longest_skip)} registers."]
        for label, value in (("shortest path", direct), ("shortest path through the skip flag", through_skip)):
            if value > LOOP_LIMIT:
                problems.append(f"timing loop of {value} registers on its {label}, limit {LOOP_LIMIT}")
    except (CheckError, NetlistError, OSError, KeyError) as error:
        print(f"FAIL latency_check: {type(error).__name__}: {error}")
        return 1

    lines += [""] + (["Faults"] + [f"  {p}" for p in problems] if problems else ["No faults"])
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    open(args.report, "w").write("\n".join(lines) + "\n")
    for problem in problems:
        print(f"FAIL {problem}")
    loop = (f"{direct} registers ({through_skip} through a skip), filter memory up to "
            f"{max(longest, longest_skip)} registers not judged")
    verdict = "FAIL" if problems else "PASS"
    print(f"{verdict} latency_check: decision link {link} registers (limit {LINK_LIMIT}), timing loop {loop} "
          f"(limit {LOOP_LIMIT}); report {args.report}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
