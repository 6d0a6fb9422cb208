#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

CHECKS = ("setup", "hold")


def read_slacks(path, faults):
    rows = {}
    if not path.is_file():
        faults.append(f"no port slacks in {path}")
        return rows
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in ("input", "output"):
            faults.append(f"{path}: line not read: {line}")
            continue
        values = []
        for field in fields[2:]:
            try:
                values.append(None if field == "none" else float(field))
            except ValueError:
                faults.append(f"{path}: slack not read: {line}")
                values.append(None)
        rows[(fields[0], fields[1])] = dict(zip(CHECKS, values))
    if not rows:
        faults.append(f"{path} lists no port")
    return rows


def worst(entries, key, lowest):
    chosen = None
    for entry in entries:
        value = entry[key]
        if value is None:
            continue
        if chosen is None or (value < chosen[key] if lowest else value > chosen[key]):
            chosen = entry
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="folder of the hand-off check: reference_* and liberty_*")
    parser.add_argument("--unset", required=True, help="folder of the models written without the settings")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--port-table", help="one line a port and mode: slow and fast setup and hold, model minus reference")
    args = parser.parse_args()

    faults = []
    entries = []
    for mode in args.modes.split():
        for corner in args.corners.split():
            stem = f"{mode}_{corner}.tsv"
            reference = read_slacks(Path(args.results) / f"reference_{stem}", faults)
            model = read_slacks(Path(args.results) / f"liberty_{stem}", faults)
            unset = read_slacks(Path(args.unset) / f"liberty_{stem}", faults)
            for name, side in (("set's model", model), ("unset model", unset)):
                for port in sorted(set(reference) ^ set(side)):
                    where = "the reference" if port in reference else name
                    faults.append(f"{mode} {corner} {port[1]}: only {where} has the port")
            for port in sorted(set(reference) & set(model) & set(unset)):
                for check in CHECKS:
                    ref, new, old = reference[port][check], model[port][check], unset[port][check]
                    timed = [value is not None for value in (ref, new, old)]
                    if any(timed) and not all(timed):
                        faults.append(f"{mode} {corner} {check} {port[1]}: timed on one side only")
                        continue
                    if ref is None:
                        continue
                    entries.append({"mode": mode, "corner": corner, "check": check, "direction": port[0],
                                    "port": port[1], "reference": ref, "set": new, "unset": old,
                                    "set_off": new - ref, "unset_off": old - ref, "change": new - old})

    with open(args.report, "w") as out:
        out.write("Every port's slack (ns): reference session of the netlist, the set's model and the model written\n")
        out.write("without the settings, in the wrapper; off = model minus reference (below 0 is pessimistic),\n")
        out.write("change = set's model minus unset model\n\n")
        out.write(f"{'mode':6} {'corner':8} {'check':6} {'ports':>5}  {'set off, low':>22}  {'set off, high':>22}"
                  f"  {'unset off, low':>22}  {'change, low':>22}  {'change, high':>22}\n")
        for mode in args.modes.split():
            for corner in args.corners.split():
                for check in CHECKS:
                    group = [e for e in entries if (e["mode"], e["corner"], e["check"]) == (mode, corner, check)]
                    if not group:
                        faults.append(f"{mode} {corner} {check}: no timed port")
                        continue
                    cells = []
                    for key, lowest in (("set_off", True), ("set_off", False), ("unset_off", True),
                                        ("change", True), ("change", False)):
                        entry = worst(group, key, lowest)
                        cells.append(f"{entry[key] * 1000:+7.1f} {entry['port'][:14]:>14}")
                    out.write(f"{mode:6} {corner:8} {check:6} {len(group):5}  " + "  ".join(cells) + "\n")
        out.write("\nEvery port\nmode   corner   check  dir     port                  reference        set      unset"
                  "   set off unset off\n")
        for e in entries:
            out.write(f"{e['mode']:6} {e['corner']:8} {e['check']:6} {e['direction']:7} {e['port']:20} "
                      f"{e['reference']:10.4f} {e['set']:10.4f} {e['unset']:10.4f} {e['set_off'] * 1000:+9.1f}"
                      f" {e['unset_off'] * 1000:+9.1f}\n")
        for fault in faults:
            out.write(f"FAULT {fault}\n")
    if args.port_table:
        corners = [corner for corner in ("slow", "fast") if corner in args.corners.split()]
        columns = [(corner, check) for corner in corners for check in CHECKS]
        table = {}
        for e in entries:
            table.setdefault((e["port"], e["mode"]), {})[(e["corner"], e["check"])] = e
        with open(args.port_table, "w") as out:
            out.write("# Generated by checks/handoff_compare.py: each port's slack in the reference session (ns), and the unset\n")
            out.write("# and set models' differences from it (ps, below 0 pessimistic); - where the port has no such path\n")
            out.write(f"{'port':18} {'mode':5}" + "".join(f" {corner + ' ' + check:>26}" for corner, check in columns) + "\n")
            out.write(f"{'':18} {'':5}" + "".join(f" {'reference':>10} {'unset':>7} {'set':>7}" for _ in columns) + "\n")
            for (port, mode) in sorted(table):
                cells = ""
                for column in columns:
                    e = table[(port, mode)].get(column)
                    cells += (f" {e['reference']:10.4f} {e['unset_off'] * 1000:+7.1f} {e['set_off'] * 1000:+7.1f}" if e
                              else f" {'-':>10} {'-':>7} {'-':>7}")
                out.write(f"{port:18} {mode:5}{cells}\n")
    print(Path(args.report).read_text().split("\n\nEvery port\n")[0])
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"handoff-compare: {len(faults)} faults, see {args.report}")
        return 1
    print(f"handoff-compare: {len(entries)} port slacks compared, table in {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
