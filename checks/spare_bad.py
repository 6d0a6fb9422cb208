#!/usr/bin/env python3
import argparse
import os
import re
import sys

from layout import CELL_LEF, SRAM_LEF, Unparsed, read_def, read_lef
from spare_check import FLOP, LANE_BLOCK, Netlist, clock_step, read_used, region_of, top_regions

CASES = ("group_removed", "input_untied", "wrong_clock", "used_input_tied")


# DEF SECTIONS

def rewrite(text, section, edit):
    # Runs edit on each statement of a section; a statement for which it returns None is dropped and the count in the
    # section's header follows.
    match = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}$", text, re.M | re.S)
    if not match:
        raise Unparsed(f"no {section} section")
    pieces = match.group(2).split(";")
    kept = []
    for piece in pieces[:-1]:
        changed = edit(piece)
        if changed is not None:
            kept.append(changed + ";")
    body = "".join(kept) + pieces[-1]
    return text[:match.start()] + f"{section} {len(kept)} ;\n" + body + text[match.end(2):]


def connection(inst, pin):
    return re.compile(rf"\s*\( {re.escape(inst)} {re.escape(pin)} \)")


def connections_left(piece):
    return re.findall(r"\( \S+ \S+ \)", piece.split(" + ")[0])


# CASES

def group_removed(text, netlist, group):
    prefix = f"spare_g{group:02d}_"
    removed = []

    def components(piece):
        words = piece.split()
        if len(words) > 1 and words[1].startswith(prefix):
            removed.append(words[1])
            return None
        return piece

    member = re.compile(rf"\s*\( {re.escape(prefix)}\S+ \S+ \)")

    def nets(piece):
        if not member.search(piece):
            return piece
        piece = member.sub("", piece)
        return piece if connections_left(piece) else None

    text = rewrite(text, "COMPONENTS", components)
    if not removed:
        raise Unparsed(f"no component {prefix}*")
    text = rewrite(text, "NETS", nets)
    if re.search(r"^SPECIALNETS ", text, re.M):
        text = rewrite(text, "SPECIALNETS", lambda piece: member.sub("", piece))
    return text, f"removed the {len(removed)} cells of spare_g{group:02d} and their pins on nets"


def input_untied(text, netlist, group):
    inst, pin, net = f"spare_g{group:02d}_nand2_1_a", "B", f"spare_g{group:02d}_lo"
    found = []

    def nets(piece):
        words = piece.split()
        if len(words) > 1 and words[1] == net and connection(inst, pin).search(piece):
            found.append(net)
            return connection(inst, pin).sub("", piece)
        return piece

    text = rewrite(text, "NETS", nets)
    if not found:
        raise Unparsed(f"{inst}/{pin} is not on {net}")
    return text, f"took {inst}/{pin} off {net}"


def wrong_clock(text, netlist, group):
    regions = top_regions(netlist)
    if regions is None:
        raise Unparsed(f"no {LANE_BLOCK} instance: the case is for the top")
    choice = None
    for inst in sorted(netlist.components):
        match = re.match(r"^spare_g(\d+)_sdfrbp_1_([ab])$", inst)
        if not match or (group is not None and int(match.group(1)) != group):
            continue
        if region_of(netlist.centre(inst), regions) != "north" or (inst, "CLK") not in netlist.pin_net:
            continue
        path, stop = netlist.trace_back(netlist.pin_net[(inst, "CLK")], clock_step)
        if stop is None and "pclk" in netlist.ports[path[-1]]:
            other = f"spare_g{match.group(1)}_sdfrbp_1_{'b' if match.group(2) == 'a' else 'a'}"
            target = netlist.pin_net.get((other, "CLK"))
            if target is not None:
                path, stop = netlist.trace_back(target, clock_step)
                if stop is not None or "clk" not in netlist.ports[path[-1]]:
                    target = None
            choice = (inst, netlist.pin_net[(inst, "CLK")], target or netlist.port_net("clk"))
            break
    if choice is None:
        raise Unparsed("no spare flop on pclk in the north strip")
    inst, source, target = choice
    moved = []

    def nets(piece):
        words = piece.split()
        if len(words) < 2:
            return piece
        if words[1] == source:
            moved.append(source)
            return connection(inst, "CLK").sub("", piece, count=1)
        if words[1] == target:
            moved.append(target)
            return re.sub(rf"(- {re.escape(target)})", rf"\1 ( {inst} CLK )", piece, count=1)
        return piece

    text = rewrite(text, "NETS", nets)
    if len(moved) != 2:
        raise Unparsed(f"could not move {inst}/CLK from {source} to {target}")
    return text, f"moved {inst}/CLK from {source} to {target}"


def used_input_tied(text, netlist, used):
    # The first gate of the used list gets its first input back on its group's tie net.
    choice = None
    for inst, cell in sorted(used.items()):
        master = netlist.master(inst)
        if master is None or master.endswith(FLOP) or cell.startswith("diode of "):
            continue
        pins = sorted(pin for pin, info in netlist.macro(inst)["pins"].items()
                      if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND"))
        if pins and (inst, pins[0]) in netlist.pin_net:
            choice = (inst, pins[0], netlist.pin_net[(inst, pins[0])], f"{inst[:len('spare_g00')]}_lo")
            break
    if choice is None:
        raise Unparsed("no used gate with a connected input")
    inst, pin, source, tie = choice
    moved = []

    def nets(piece):
        words = piece.split()
        if len(words) < 2:
            return piece
        if words[1] == source:
            moved.append(source)
            return connection(inst, pin).sub("", piece, count=1)
        if words[1] == tie:
            moved.append(tie)
            return re.sub(rf"(- {re.escape(tie)})", rf"\1 ( {inst} {pin} )", piece, count=1)
        return piece

    text = rewrite(text, "NETS", nets)
    if sorted(moved) != sorted([source, tie]):
        raise Unparsed(f"could not move {inst}/{pin} from {source} to {tie}")
    return text, f"moved {inst}/{pin} from {source} back to {tie}"


def main():
    parser = argparse.ArgumentParser(description="Mutated copies of a DEF with spare cells, for the spare check.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--case", choices=CASES, required=True)
    parser.add_argument("--group", type=int, help="group number; default the first (for wrong_clock, the first in the "
                                                    "north strip)")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--used", help="spares that a patch has taken, for used_input_tied")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text = open(args.def_path).read()
        netlist = None
        if args.case in ("wrong_clock", "used_input_tied"):
            lef = {"layers": {}, "vias": {}, "macros": {}}
            for path in [CELL_LEF, SRAM_LEF] + args.lef:
                read_lef(path, lef)
            netlist = Netlist(read_def(args.def_path, lef), lef)
        group = args.group
        if args.case == "used_input_tied":
            if not args.used:
                raise Unparsed("used_input_tied needs --used")
            group = read_used(args.used)
        elif group is None and args.case != "wrong_clock":
            group = min(int(n) for n in re.findall(r"^\s*- spare_g(\d+)_tielo ", text, re.M))
        text, done = globals()[args.case](text, netlist, group)
    except (Unparsed, OSError, ValueError) as error:
        print(f"spare_bad {args.case}: {type(error).__name__}: {error}")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write(text)
    print(f"spare_bad {args.case}: {done}; wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
