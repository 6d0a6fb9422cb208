#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from layout import CELL_LEF, TECH_LEF, Unparsed, read_def, read_lef, unescape

LOWER = {"Metal1", "Metal2", "Metal3"}
SPARE = re.compile(r"^spare_g(\d+)_")

results = []


def report(name, ok, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def some(items, count=6):
    items = sorted(items)
    return ", ".join(items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


def item_layers(item, design):
    if item[0] == "via":
        return {layer for layer, _ in design["vias"].get(item[2], [])} or {None}
    return {item[1]}


def canonical(item):
    if item[0] == "wire":
        _, layer, taper, rule, p1, p2 = item
        return ("wire", layer, taper, rule) + tuple(sorted([p1, p2]))
    return item


def upper_items(net, design):
    # Wires, patches and vias with a shape on Metal4 or above; a via of Via3 lands on Metal4.
    items = Counter()
    for item in net["wires"]:
        layers = item_layers(item, design)
        if None in layers or layers - LOWER:
            items[canonical(item)] += 1
    return items


def upper_special(design):
    shapes = Counter()
    for net in design["special"]:
        for layer, box in net["shapes"]:
            if layer not in LOWER:
                shapes[(net["name"], layer, box)] += 1
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base's final DEF")
    parser.add_argument("--eco", required=True, help="the ECO'd DEF")
    parser.add_argument("--lef", nargs="*", default=[], help="block LEFs besides the kit's")
    parser.add_argument("--patch", required=True, help="the patch netlist, whose outputs name the cut pins")
    parser.add_argument("--rerouted", help="list of the nets whose wiring differs")
    args = parser.parse_args()

    lef = {"layers": {}, "vias": {}, "macros": {}}
    try:
        for path in [TECH_LEF, CELL_LEF] + args.lef:
            read_lef(path, lef)
        base = read_def(args.base, lef)
        eco = read_def(args.eco, lef)
    except (Unparsed, OSError) as error:
        print(f"FAIL read: {error}")
        sys.exit(1)
    cut_pins = set()
    for line in open(args.patch):
        for name in re.findall(r"^\s*output\s+\\?(\S+)", line):
            cut_pins.add(tuple(name.rstrip(";").rsplit("/", 1)))
    if not cut_pins:
        print(f"FAIL patch: {args.patch} names no cut pin")
        sys.exit(1)

    # COMPONENTS
    added = set(eco["components"]) - set(base["components"])
    removed = set(base["components"]) - set(eco["components"])
    remastered, moved, turned = [], [], []
    for name in set(base["components"]) & set(eco["components"]):
        (master_a, place_a), (master_b, place_b) = base["components"][name], eco["components"][name]
        if master_a != master_b:
            remastered.append(name)
        if place_a is None or place_b is None or place_a[:2] != place_b[:2]:
            moved.append(name)
        elif place_a[2] != place_b[2]:
            turned.append(name)
    report("components added", not added, some(added) or "none")
    report("components removed", not removed, some(removed) or "none")
    report("components moved", not moved, some(moved) or "none")
    report("components re-oriented", not turned, some(turned) or "none")
    report("components re-mastered", not remastered, some(remastered) or "none")
    status = re.compile(r"^\s*- (\S+) \S+ \+ (\w+)", re.M)
    status_a = dict(status.findall(open(args.base).read().split("\nCOMPONENTS ")[1].split("\nEND COMPONENTS")[0]))
    status_b = dict(status.findall(open(args.eco).read().split("\nCOMPONENTS ")[1].split("\nEND COMPONENTS")[0]))
    changed_status = [n for n in status_a if status_b.get(n) != status_a[n]]
    report("placement status", not changed_status, some(changed_status) or "unchanged")
    report("ports", base["pins"] == eco["pins"], "unchanged" if base["pins"] == eco["pins"] else "differ")

    # UPPER LAYERS
    # Every shape on Via3, Metal4 and above, of signal and supply nets alike, stays as it was.
    upper_changed = []
    for name in set(base["nets"]) | set(eco["nets"]):
        before = upper_items(base["nets"][name], base) if name in base["nets"] else Counter()
        after = upper_items(eco["nets"][name], eco) if name in eco["nets"] else Counter()
        if before != after:
            upper_changed.append(unescape(name))
    report("Via3 and above on signal nets", not upper_changed, some(upper_changed) or "unchanged")
    special_ok = upper_special(base) == upper_special(eco)
    report("Via3 and above on supply nets", special_ok, "unchanged" if special_ok else "differ")
    lower_special = Counter((n["name"], l, b) for n in base["special"] for l, b in n["shapes"] if l in LOWER)
    lower_special_eco = Counter((n["name"], l, b) for n in eco["special"] for l, b in n["shapes"] if l in LOWER)
    report("supply nets on Metal1 to Metal3", lower_special == lower_special_eco,
           "unchanged" if lower_special == lower_special_eco else "differ")

    # NETS
    # A net may change only where the patch puts it: a new net, a net whose pins change on spares or at a cut pin,
    # and then its wiring. Tie nets of the groups lose the pins of the spares taken.
    new_nets = set(eco["nets"]) - set(base["nets"])
    lost_nets = set(base["nets"]) - set(eco["nets"])
    report("nets removed", not lost_nets, some(map(unescape, lost_nets)) or "none")
    allowed, refused, rerouted = set(new_nets), [], []
    for name in set(base["nets"]) & set(eco["nets"]):
        before = {(unescape(i), p) for i, p in base["nets"][name]["connections"]}
        after = {(unescape(i), p) for i, p in eco["nets"][name]["connections"]}
        if before == after:
            continue
        strange = [f"{i}/{p}" for i, p in before ^ after if not SPARE.match(i) and (i, p) not in cut_pins]
        if strange:
            refused.append(f"{unescape(name)} ({some(strange, 3)})")
        allowed.add(name)
    report("connections change only on spares and cut pins", not refused, some(refused) or "so")
    untouched_changed = []
    for name in set(base["nets"]) & set(eco["nets"]):
        wires_a = Counter(canonical(item) for item in base["nets"][name]["wires"])
        wires_b = Counter(canonical(item) for item in eco["nets"][name]["wires"])
        same_rest = {k: v for k, v in base["nets"][name].items() if k != "wires" and k != "connections"} == \
            {k: v for k, v in eco["nets"][name].items() if k != "wires" and k != "connections"}
        if wires_a != wires_b or not same_rest:
            rerouted.append(unescape(name))
            if name not in allowed:
                untouched_changed.append(unescape(name))
    report("nets changed beyond the patch's", not untouched_changed, some(untouched_changed) or "none")
    unrouted = [unescape(n) for n in new_nets if not eco["nets"][n]["wires"]]
    report("new nets routed", not unrouted, f"{len(new_nets)} new nets" + (f", unrouted {some(unrouted)}" if unrouted else ""))
    tie_nets = sorted(unescape(n) for n in allowed if re.match(r"^spare_g\d+_lo$", unescape(n)))
    print(f"new nets: {some(map(unescape, new_nets), 50)}")
    print(f"nets rerouted: {len(rerouted)}: {some(rerouted, 50)}")
    print(f"tie nets changed: {', '.join(tie_nets) or 'none'}")
    if args.rerouted:
        with open(args.rerouted, "w") as out:
            for name in sorted(rerouted + [unescape(n) for n in new_nets]):
                out.write(f"{name}\n")
    if not all(results):
        sys.exit(1)


if __name__ == "__main__":
    main()
