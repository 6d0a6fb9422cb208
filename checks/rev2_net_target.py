#!/usr/bin/env python3
"""The rerouted-net target of revision 2's ECO, derived from the patch as placed and the base's final netlist.

A net is rerouted when its pins change. From the patch alone that is:
  new nets       each patch net that is not a spare flop's output, and one net for each pin that the patch drives from
                 a gate (the pin leaves its net in the base for a net of its own);
  existing nets  each used spare flop's output net (it gains the patch's loads), each base net that a patch gate reads
                 (a spare flop's clock and reset already sit on theirs), each base net that loses a pin the patch
                 drives, and each used group's tie net (the used gates leave it).
The figure is compared with the nets_rerouted goal of each configuration named; the script exits 1 where one differs.
"""
import argparse
import re
import sys
from collections import defaultdict

FLOP = "sg13g2_sdfrbp_1"
FLOP_KEPT = ("CLK", "RESET_B")
CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*)\);\s*$")
PORT = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^)\s]+)\s*\)")
DECL = re.compile(r"^\s*(input|output|wire)\s+([^;]+);", re.M)


def name(text):
    return text.strip().removeprefix("\\").strip()


def read_patch(path):
    text = open(path).read()
    decls = defaultdict(set)
    for kind, names in DECL.findall(text):
        for item in names.split(","):
            decls[kind].add(name(item))
    cells = []
    for line in text.splitlines():
        match = CELL.match(line)
        if match:
            master, inst, body = match.groups()
            cells.append((master, name(inst), {pin: name(net) for pin, net in PORT.findall(body)}))
    if not cells or not decls["wire"] or not decls["output"]:
        sys.exit(f"{path}: no cells, wires or outputs read")
    return decls, cells


def base_pin_nets(path, pins):
    wanted = defaultdict(dict)
    for pin in pins:
        inst, _, port = pin.rpartition("/")
        wanted[inst][port] = None
    found = {}
    statement = []
    with open(path) as handle:
        for line in handle:
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", text)
            if not match or name(match.group(2)) not in wanted:
                continue
            inst = name(match.group(2))
            for port, net in PORT.findall(text):
                if port in wanted[inst]:
                    found[f"{inst}/{port}"] = name(net)
    missing = [pin for pin in pins if pin not in found]
    if missing:
        sys.exit(f"{path}: no net found for {', '.join(missing)}")
    return found


def goal(path):
    text = open(path).read()
    match = re.search(r'figure\s*=\s*"nets_rerouted"\s*\n(?:[^\[]*?\n)?\s*max\s*=\s*(\d+)', text)
    if not match:
        sys.exit(f"{path}: no nets_rerouted goal with a max")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patch", required=True, help="the patch as placed (eco/rev2/spares_patch.v)")
    parser.add_argument("--used", required=True, help="the spares used (eco/rev2/spares_used.txt)")
    parser.add_argument("--base", required=True, help="the base's final netlist")
    parser.add_argument("--config", action="append", default=[], help="a configuration whose goal must equal it")
    args = parser.parse_args()

    decls, cells = read_patch(args.patch)
    flop_outputs = {conn["Q"] for master, _, conn in cells if master == FLOP and "Q" in conn}
    wires, outputs, inputs = decls["wire"], decls["output"], decls["input"]

    new_nets = sorted(wires - flop_outputs)
    gate_driven = sorted({conn[pin] for master, _, conn in cells if master != FLOP
                          for pin in ("X", "Y") if conn.get(pin) in outputs})
    read = sorted({net for master, _, conn in cells for pin, net in conn.items()
                   if net in inputs and not (master == FLOP and pin in FLOP_KEPT) and pin not in ("X", "Y", "Q")})
    unread = sorted(inputs - set(read))
    losing = base_pin_nets(args.base, sorted(outputs))
    lose_pin = sorted(set(losing.values()))
    groups = set()
    for line in open(args.used):
        fields = line.split()
        if len(fields) == 3 and not line.startswith("#") and FLOP not in fields[1] and "sdfrbp" not in fields[1]:
            groups.add(fields[0])
    if not groups:
        sys.exit(f"{args.used}: no used gate read")
    ties = sorted(f"spare_{group}_lo" for group in groups)

    existing = set(flop_outputs) | set(read) | set(lose_pin) | set(ties)
    total = len(new_nets) + len(gate_driven) + len(existing)
    print(f"new nets from the patch's nets (spare flop outputs excluded): {len(new_nets)}")
    print(f"new nets at pins the patch drives from a gate: {len(gate_driven)} ({', '.join(gate_driven)})")
    print(f"spare flop output nets: {len(flop_outputs)}")
    print(f"base nets read by patch gates: {len(read)}; read only at spare flops' clock or reset: {', '.join(unread) or 'none'}")
    print(f"base nets losing a pin the patch drives: {len(lose_pin)} ({', '.join(lose_pin)}), "
          f"{len(set(lose_pin) - set(read))} of them not read")
    print(f"used groups' tie nets: {len(ties)}")
    print(f"existing nets (no double count): {len(existing)}")
    print(f"nets_rerouted target: {total}")
    status = 0
    for config in args.config:
        value = goal(config)
        ok = value == total
        print(f"{'PASS' if ok else 'FAIL'} {config}: nets_rerouted max {value}, derived {total}")
        status |= not ok
    return status


if __name__ == "__main__":
    sys.exit(main())
