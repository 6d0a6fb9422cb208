#!/usr/bin/env python3
import argparse
import json
import re
import sys

SPARE_FLOP = re.compile(r"^spare_g(\d+)_sdfrbp_1_[ab]$")


def register_name(instance):
    return instance.split("$")[0]


def allowed(name, stems):
    return re.sub(r"\[\d+\]$", "", name) in stems


def read_used(path):
    used = {}
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) < 3 or not re.match(r"^g\d+$", words[0]):
            sys.exit(f"rev2_cut_list: {path}:{number}: unparsed line '{line.strip()}'")
        used[" ".join(words[2:])] = words[1]
    return used


def main():
    parser = argparse.ArgumentParser(description="Registers that the revision 2 proof cuts out of both netlists.")
    parser.add_argument("--cones", required=True, help="the changed-cones report of the revision's synthesis")
    parser.add_argument("--level", choices=["final", "synth"], required=True)
    parser.add_argument("--used", help="spares used by the patch; the final level needs it")
    parser.add_argument("--may-change", nargs="*", required=True, help="register names, without bit, that may differ")
    parser.add_argument("--also", nargs="*", default=[], help="registers cut beyond the list, bits or ranges")
    parser.add_argument("--registers", required=True, help="output: the bits cut from both netlists")
    parser.add_argument("--unpaired", required=True, help="output: registers that one netlist lacks")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    cones = json.load(open(args.cones))
    for key in ("changed", "new_registers", "unread_registers"):
        if key not in cones:
            sys.exit(f"rev2_cut_list: {args.cones} has no '{key}'")

    rows, cut, unpaired, compared = [], [], [], []
    for instance, pin in cones["changed"]:
        name = register_name(instance) if instance else pin
        if instance and pin == "D" and allowed(name, args.may_change):
            cut.append(name)
            rows.append((name, "changed register", "cut from both"))
        else:
            compared.append(f"{instance}/{pin}" if instance else pin)
            rows.append((f"{instance}/{pin}" if instance else pin, "changed endpoint", "compared, outside the list"))

    # New registers live on spare flops in the ECO'd netlist, and only in the revision's synthesis.
    new = [register_name(name) for name in cones["new_registers"]]
    if args.level == "final":
        if not args.used:
            sys.exit("rev2_cut_list: the final level needs --used")
        used = read_used(args.used)
        # The list names a patch register by its instance, with the synthesis's suffix for the kind of flop.
        by_register = {register_name(cell): spare for cell, spare in used.items()}
        for name in new:
            spare = by_register.get(name)
            if spare is None or not SPARE_FLOP.match(spare):
                sys.exit(f"rev2_cut_list: new register {name} is on no spare flop of {args.used}")
        for patch_cell, spare in sorted(used.items(), key=lambda item: item[1]):
            if SPARE_FLOP.match(spare):
                cut.append(spare)
                rows.append((spare, "used spare flop", f"cut from both ({patch_cell})"))
    else:
        for name in new:
            unpaired.append(name)
            rows.append((name, "new register", "cut in the revision, an unused input in the base"))
        for name in cones["unread_registers"]:
            unpaired.append(register_name(name))
            rows.append((register_name(name), "unread base register", "cut in the base, an unused input in the revision"))
    for name in args.also:
        cut.append(name)
        rows.append((name, "named in the target", "cut from both"))

    open(args.registers, "w").write("".join(f"{name}\n" for name in cut))
    open(args.unpaired, "w").write("".join(f"{name}\n" for name in unpaired))
    width = max([len(row[0]) for row in rows] + [4])
    with open(args.table, "w") as out:
        out.write(f"{'name':<{width}}  {'kind':<20}  proof\n")
        for name, kind, verdict in rows:
            out.write(f"{name:<{width}}  {kind:<20}  {verdict}\n")
        out.write(f"\n{len(cut)} bits cut from both, {len(unpaired)} registers in one netlist only, "
                  f"{len(compared)} changed endpoints left to the proof\n")
    print(open(args.table).read(), end="")


if __name__ == "__main__":
    main()
