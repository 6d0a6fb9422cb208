#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

from netlist import NetlistError, read_netlist

PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_MODELS = os.path.join(PDK, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
SRAM_MODELS = [os.path.join(PDK, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog", name)
               for name in ("RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_1P_256x32_c2_bm_bist.v")]

SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
# Repeaters followed between one chain member and the next. The routed top's repair put nine between the last register
# of revision 4's chain 1 and its scan_out (run 33); the visited set, not this bound, stops loops.
REPEATER_DEPTH = 24
REPEATERS = {re.compile(r"^sg13g2_buf_\d+$"): ("A", "X", False), re.compile(r"^sg13g2_dlygate\w+$"): ("A", "X", False),
             re.compile(r"^sg13g2_inv_\d+$"): ("A", "Y", True)}
LANE = "rdc_lane"
LANE_CHAINS = 8
TOP_CHAINS = 9
PERIOD_NS = 40.0                 # shift mode, both clocks
MARGIN = 96                      # cycles compared after the longest chain has filled
CLOCK_TO_Q_NS = 0.1


class ChainError(Exception):
    pass


# CHAINS IN THE NETLIST

def repeater(cell):
    for pattern, pins in REPEATERS.items():
        if pattern.match(cell):
            return pins
    return None


def next_links(module, loads, net, chain):
    # Scan inputs reached from a net through buffers and inverters, with the parity of the inverters passed.
    found, queue, seen = [], [(net, False, 0)], set()
    while queue:
        net, inverted, depth = queue.pop()
        if net in seen or depth > REPEATER_DEPTH:
            continue
        seen.add(net)
        for instance, pin in loads.get(net, ()):
            cell, pins = module.instances[instance]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                found.append(("flop", instance, inverted))
            elif cell == LANE and pin == f"scan_in[{chain}]":
                found.append(("lane", instance, inverted))
            elif repeater(cell) and pin == repeater(cell)[0]:
                _, output_pin, inverts = repeater(cell)
                if output_pin in pins:
                    queue.append((module.resolve(pins[output_pin]), inverted ^ inverts, depth + 1))
    return found, seen


def trace_chain(module, chain, lane_lengths):
    loads = module.loads()
    start = module.resolve(f"scan_in[{chain}]")
    end = module.resolve(f"scan_out[{chain}]")
    net, length, inversions, members, lanes = start, 0, 0, [], []
    while True:
        found, reached = next_links(module, loads, net, chain)
        if end in reached and not found:
            return {"length": length, "inversions": inversions, "flops": members, "lanes": lanes}
        if len(found) != 1:
            where = members[-1] if members else f"scan_in[{chain}]"
            raise ChainError(f"chain {chain} after {where}: {len(found)} scan inputs follow"
                             + (f" ({', '.join(f[1] for f in found[:4])})" if found else ", and no scan_out"))
        kind, instance, inverted = found[0]
        inversions += inverted
        if instance in members or instance in lanes:
            raise ChainError(f"chain {chain} loops at {instance}")
        cell, pins = module.instances[instance]
        if kind == "lane":
            lanes.append(instance)
            length += lane_lengths[chain]
            net = module.resolve(pins.get(f"scan_out[{chain}]", ""))
        else:
            members.append(instance)
            length += 1
            if "Q" not in pins:
                raise ChainError(f"chain {chain}: {instance} has no Q connection")
            net = module.resolve(pins["Q"])
        if not net:
            raise ChainError(f"chain {chain}: {instance} leaves its scan output open")


# SYNCHRONIZER STAGES AT CHAIN ENDS
# No chain may end on a synchronizer's first stage: a flop whose data comes from a tie cell, or through up to 8 levels
# of logic from a register or lane of another clock. Repeaters count as no level.
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK"}
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
REGISTER = re.compile(r"^sg13g2_s?df\w+$")
LOGIC_LEVELS = 8


def driver_table(module, lane_ports):
    table = {}
    for name, (cell, pins) in module.instances.items():
        for pin, net in pins.items():
            output = lane_ports.get(pin) == "output" if cell == LANE else pin in OUTPUT_PINS
            if output:
                table[module.resolve(net)] = (name, pin)
    return table


def clock_of(module, drivers, instance, pin):
    # The port that clocks a register or lane pin, back through repeaters, inverters and clock gates.
    net = module.resolve(module.instances[instance][1].get(pin, ""))
    for _ in range(64):
        if net in module.ports:
            return net
        if net not in drivers:
            return None
        name, _ = drivers[net]
        cell, pins = module.instances[name]
        if repeater(cell):
            net = module.resolve(pins.get(repeater(cell)[0], ""))
        elif CLOCK_GATE.match(cell):
            net = module.resolve(pins.get("CLK", ""))
        else:
            return None
    return None


def first_stage(module, drivers, flop, clock):
    cell, pins = module.instances[flop]
    queue, seen = [(module.resolve(pins.get("D", "")), 0)], set()
    while queue:
        net, depth = queue.pop()
        if net in seen or depth > LOGIC_LEVELS or net not in drivers:
            continue
        seen.add(net)
        name, _ = drivers[net]
        cell, pins = module.instances[name]
        if TIE.match(cell):
            if depth == 0:
                return True
            continue
        if REGISTER.match(cell):
            if clock_of(module, drivers, name, "CLK") != clock:
                return True
            continue
        if cell == LANE:
            if clock_of(module, drivers, name, "clk") != clock:
                return True
            continue
        step = 0 if repeater(cell) else 1
        for pin, input_net in pins.items():
            if pin not in OUTPUT_PINS:
                queue.append((module.resolve(input_net), depth + step))
    return False


def chain_end_problems(module, traced, lane_module=None):
    drivers = driver_table(module, lane_module.ports if lane_module else {})
    problems = []
    for index, chain in enumerate(traced):
        if not chain or not chain["flops"]:
            continue
        last = chain["flops"][-1]
        clock = clock_of(module, drivers, last, "CLK")
        if clock is None:
            problems.append(f"chain {index}: no clock port found for its last flop {last}")
        elif first_stage(module, drivers, last, clock):
            problems.append(f"chain {index} ends on the first stage of a synchronizer, {last}")
    return problems


def trace_level(module, chains, lane_lengths=None, lane_module=None):
    traced, problems = [], []
    for chain in range(chains):
        try:
            traced.append(trace_chain(module, chain, lane_lengths or {}))
        except ChainError as error:
            traced.append(None)
            problems.append(str(error))
    flops = {name for name, (cell, _) in module.instances.items() if SCAN_FLOP.match(cell)}
    threaded = [flop for chain in traced if chain for flop in chain["flops"]]
    outside = sorted(flops - set(threaded))
    if outside and all(traced):
        problems.append(f"{len(outside)} scan flops are in no chain, such as {outside[:3]}")
    if len(threaded) != len(set(threaded)):
        problems.append(f"{len(threaded) - len(set(threaded))} scan flops are in two chains")
    for index, chain in enumerate(traced):
        if chain and chain["inversions"] % 2:
            problems.append(f"chain {index} passes an odd number of inverters")
    problems += chain_end_problems(module, traced, lane_module)
    return traced, problems


# BENCH

def port_groups(module):
    groups = {}
    for bit, direction in module.ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", bit)
        name, index = (match.group(1), int(match.group(2))) if match else (bit, None)
        width = groups.get(name, (direction, 0))[1]
        groups[name] = (direction, max(width, (index + 1) if index is not None else 0))
    return groups


def write_bench(path, module, chains, cycles, seed, trace_file):
    groups = port_groups(module)
    driven = {"clk", "pclk", "scan_en", "test_mode", "rst_n", "presetn", "scan_in"}
    lines = ["`timescale 1ns/10ps", "module scan_bench;", "  reg clk = 1'b0;", "  reg pclk = 1'b0;",
             "  reg scan_en = 1'b1;", "  reg test_mode = 1'b1;", "  reg rst_n = 1'b1;", "  reg presetn = 1'b1;",
             f"  reg [{chains - 1}:0] scan_in = {chains}'b0;", f"  wire [{chains - 1}:0] scan_out;"]
    connections = []
    for name, (direction, width) in sorted(groups.items()):
        if name in driven or name == "scan_out":
            if name in driven and direction != "input":
                raise ChainError(f"{module.name}.{name} is not an input")
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({max(width, 1)}'b0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {module.name} dut (" + ",\n    ".join(connections) + ");")
    lines.append(f"  always #{PERIOD_NS / 2:g} clk = ~clk;")
    if "pclk" in groups:
        lines.append(f"  always #{PERIOD_NS / 2:g} pclk = ~pclk;")
    lines += [
        "  integer file, cycle, seed;",
        f"  reg [{chains - 1}:0] sample;",
        "  initial begin",
        f"    seed = {seed};",
        f"    file = $fopen(\"{trace_file}\", \"w\");",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge clk);",
        "      sample = scan_out;",
        "      scan_in = $random(seed);",
        "      $fdisplay(file, \"%b %b\", scan_in, sample);",
        "    end",
        "    $fclose(file);",
        "    $display(\"SCAN BENCH DONE\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    open(path, "w").write("\n".join(lines) + "\n")


def cell_models(folder, used_flops):
    # Flops get a clock-to-output delay, so that a register behind more tree buffers than its predecessor does not
    # take the new value in the same instant. Buffers, gates and latches stay at zero delay.
    source = open(os.path.join(CELL_MODELS, "sg13g2_stdcell.v")).read()
    parts = re.split(r"(?=^module )", source, flags=re.M)
    delayed = set()
    for index, part in enumerate(parts):
        name = re.match(r"module (\w+)", part)
        if name and re.match(r"sg13g2_s?df", name.group(1)):
            part, count = re.subn(r"^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);",
                                  rf"\1buf #({CLOCK_TO_Q_NS}) (\2, \3);", part, flags=re.M)
            if count:
                delayed.add(name.group(1))
            parts[index] = part
    missing = sorted(set(used_flops) - delayed)
    if missing:
        raise ChainError(f"no clock-to-output delay could be given to {missing}")
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "sg13g2_stdcell.v")
    open(path, "w").write("".join(parts))
    return [os.path.join(CELL_MODELS, "sg13g2_udp.v"), path]


# SIMULATION

def simulate(folder, files, log_path):
    template = os.environ.get("CHECK_SIM")
    if not template:
        raise ChainError("CHECK_SIM is not set; run through make, which takes the simulator's command from "
                         "tools/tools.mk")
    file_list = os.path.join(folder, "files.f")
    open(file_list, "w").write("\n".join(files) + "\n")
    command = [word.replace("@FILES@", file_list).replace("@TOP@", "scan_bench") for word in shlex.split(template)]
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=1800).returncode
        except subprocess.TimeoutExpired:
            raise ChainError(f"the simulator ran out of time; log {log_path}")
    if status != 0 or "SCAN BENCH DONE" not in open(log_path).read():
        raise ChainError(f"the simulator ended with status {status} before the bench finished; log {log_path}")


def measure(trace_file, chains, expected, margin):
    rows = []
    for number, line in enumerate(open(trace_file), 1):
        words = line.split()
        if len(words) != 2 or len(words[0]) != chains or len(words[1]) != chains:
            raise ChainError(f"{trace_file}:{number}: unparsed line '{line.strip()}'")
        rows.append((words[0], words[1]))
    results = []
    for chain in range(chains):
        position = chains - 1 - chain
        given = [row[0][position] for row in rows]
        seen = [row[1][position] for row in rows]
        # Row t shows the bit that entered `delay` rows earlier, once the chain is full.
        measured, verdict = None, "broken: no shift of the input, straight or inverted, reaches the output"
        for delay in range(1, len(rows) - margin):
            window = range(delay + 1, len(rows))
            if all(seen[t] == given[t - delay] for t in window):
                measured, verdict = delay, "ok"
                break
            if all(seen[t] in "01" and seen[t] != given[t - delay] for t in window):
                measured, verdict = delay, "inverted"
                break
        tail = seen[-margin:]
        if measured is None and any(bit not in "01" for bit in tail):
            verdict = f"broken: the output is unknown after {len(rows)} cycles"
        elif measured is None and len(set(tail)) == 1:
            verdict = f"broken: the output stays at {tail[0]}"
        results.append({"chain": chain, "expected": expected[chain], "measured": measured,
                        "compared": len(rows) - 1 - measured if measured else 0, "verdict": verdict})
    return results


def run_level(name, module, netlists, chains, lane_lengths, out, seed, lane_module=None):
    traced, problems = trace_level(module, chains, lane_lengths, lane_module)
    expected = [chain["length"] if chain else None for chain in traced]
    known = [length for length in expected if length is not None]
    cycles = (max(known) if known else len(module.instances)) + MARGIN + 2

    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    used = {cell for netlist in netlists for cell in re.findall(r"^\s*(sg13g2_s?df\w+)\s", open(netlist).read(), re.M)}
    models = cell_models(os.path.join(folder, "models"), used)
    trace_file = os.path.join(folder, "shift.txt")
    bench = os.path.join(folder, "scan_bench.v")
    if os.path.exists(trace_file):
        os.remove(trace_file)
    write_bench(bench, module, chains, cycles, seed, trace_file)
    simulate(folder, models + SRAM_MODELS + netlists + [bench], os.path.join(folder, "sim.log"))
    results = measure(trace_file, chains, expected, MARGIN)
    for result in results:
        if result["verdict"] != "ok":
            problems.append(f"chain {result['chain']}: {result['verdict']}")
        elif result["expected"] is not None and result["measured"] != result["expected"]:
            problems.append(f"chain {result['chain']}: shifts through {result['measured']} flops, "
                            f"{result['expected']} in the netlist")
    return results, traced, problems


def table(design, netlist, results, traced=None, used=None):
    lines = [f"Scan shift of {design} ({netlist}), scan_en and test_mode high, {PERIOD_NS:g} ns clocks", "",
             f"{'chain':>5} {'netlist':>8} {'shifted':>8} {'compared':>9} {'lanes':>5} {'spares':>6}"
             + (f" {'used':>4}" if used is not None else "") + "  verdict"]
    for result in results:
        chain = traced[result["chain"]] if traced else None
        lanes = len(chain["lanes"]) if chain else 0
        # Spare flops of this level on the chain; a lane's own spares count in the lane's table.
        spares = sum(1 for flop in chain["flops"] if flop.startswith("spare_")) if chain else "-"
        measured = result["measured"] if result["measured"] is not None else "-"
        expected = result["expected"] if result["expected"] is not None else "-"
        taken = (f" {sum(1 for flop in chain['flops'] if flop in used) if chain else '-':>4}"
                 if used is not None else "")
        lines.append(f"{result['chain']:5d} {expected:>8} {measured:>8} {result['compared']:9d} {lanes:5d} {spares:>6}"
                     f"{taken}  {result['verdict']}")
    if used is not None:
        lines += ["", "Spare flops that the patch uses, by chain and place from scan_in (1 the first)"]
        places = {flop: (index, place) for index, chain in enumerate(traced or []) if chain
                  for place, flop in enumerate(chain["flops"], 1)}
        for flop, cell in sorted(used.items()):
            index, place = places.get(flop, ("-", "-"))
            lines.append(f"  {flop} ({cell}): chain {index}, flop {place}")
        if not used:
            lines.append("  none")
    return lines


def used_flops(path, module):
    # The spare flops of the ECO's list of spares used; its gates do not touch the chains.
    flops = {}
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) < 3 or not re.match(r"^g\d+$", words[0]):
            raise ChainError(f"{path}:{number}: unparsed line '{line.strip()}'")
        if words[1] not in module.instances:
            raise ChainError(f"{path}:{number}: {words[1]} is not in the top netlist")
        if SCAN_FLOP.match(module.instances[words[1]][0]):
            flops[words[1]] = " ".join(words[2:])
    return flops


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of the lane and the top netlists.")
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--report", default="build/checks/scan_shift.rpt")
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--used", help="the ECO's list of spares used, whose flops are marked in the top's table")
    args = parser.parse_args()
    out = os.path.abspath(args.out)

    lines, problems, summary = [], [], []
    try:
        for path in [args.lane_netlist, args.top_netlist, args.used] + SRAM_MODELS:
            if path and not os.path.isfile(path):
                raise ChainError(f"missing input {path}")
        lane_modules = read_netlist([args.lane_netlist])
        if LANE not in lane_modules:
            raise ChainError(f"{args.lane_netlist} holds no module {LANE}")
        lane_netlists = [os.path.abspath(args.lane_netlist)]
        results, traced, level_problems = run_level("lane", lane_modules[LANE], lane_netlists, LANE_CHAINS, None,
                                                     out, args.seed)
        lane_lengths = {index: chain["length"] if chain else 0 for index, chain in enumerate(traced)}
        problems += [f"lane {p}" for p in level_problems]
        lines += table("rdc_lane", args.lane_netlist, results, traced)
        summary.append("lane chains " + "/".join(str(r["measured"] or "-") for r in results))

        if args.top_netlist:
            top_modules = read_netlist([args.lane_netlist, args.top_netlist])
            if "rdc_top" not in top_modules:
                raise ChainError(f"{args.top_netlist} holds no module rdc_top")
            netlists = lane_netlists + [os.path.abspath(args.top_netlist)]
            results, traced, level_problems = run_level("top", top_modules["rdc_top"], netlists, TOP_CHAINS,
                                                        lane_lengths, out, args.seed + 1, top_modules[LANE])
            problems += [f"top {p}" for p in level_problems]
            used = used_flops(args.used, top_modules["rdc_top"]) if args.used else None
            if used:
                threaded = {flop for chain in traced if chain for flop in chain["flops"]}
                problems += [f"top: used spare flop {flop} is in no chain" for flop in sorted(set(used) - threaded)]
            lines += [""] + table("rdc_top", args.top_netlist, results, traced, used)
            summary.append("top chains " + "/".join(str(r["measured"] or "-") for r in results))
        else:
            problems.append("no top netlist given")
    except (ChainError, NetlistError, OSError) as error:
        print(f"FAIL scan_shift: {error}")
        return 1

    lines += [""] + (["Faults"] + [f"  {p}" for p in problems] if problems else ["No faults"])
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    open(args.report, "w").write("\n".join(lines) + "\n")
    for problem in problems:
        print(f"FAIL {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"{verdict} scan_shift: {'; '.join(summary)}; report {args.report}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
