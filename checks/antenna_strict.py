#!/usr/bin/env python3
"""Strict antenna check of a GDS with the kit's antenna deck, a diode counted only where the metals up to each level
join it to the gate.

The kit's deck lets a diode cover a gate even where only a higher metal joins them, so a hardened lane's gates behind
the top's diodes pass it unseen. This check makes a run-time copy of the kit's deck under the build folder in which
each level's ratio is zero only where the layers up to that level reach a diode, and the net-wide diode flag is off,
runs it with KLayout, and fails on any marker. A deck whose text no longer holds the lines that are changed, a
KLayout run that fails, or a report that can't be read fails too."""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                        "rule_decks")
# (pattern, replacement): each must match exactly once in the kit's deck.
CHANGES = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
]


def strict_deck(out_path):
    source = os.path.join(DECK_DIR, "antenna.drc")
    with open(source) as handle:
        text = handle.read()
    for pattern, replacement in CHANGES:
        text, count = re.subn(pattern, lambda _: replacement, text)
        if count != 1:
            raise RuntimeError(f"{source}: '{pattern}' matched {count} times, once expected")
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{DECK_DIR}'", text, flags=re.M)
    if count != 1:
        raise RuntimeError(f"{source}: the script_dir line matched {count} times, once expected")
    with open(out_path, "w") as handle:
        handle.write(text)


def read_markers(path):
    root = ElementTree.parse(path).getroot()
    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            categories[name] = category.findtext("description") or ""
    items = root.find("items")
    if items is None:
        raise RuntimeError(f"{path}: no items section")
    markers = []
    for item in items.findall("item"):
        name = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        ratios = {}
        for value in values:
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", value)
            if match:
                ratios[match.group(1)] = float(match.group(2))
        where = next((value for value in values if value.startswith("polygon:") or value.startswith("box:")), "")
        markers.append((name, max(ratios.values()) if ratios else None, where))
    return categories, markers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, help="folder for the deck copy, the log and the marker database")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    name = f"antenna_strict {args.top}"
    os.makedirs(args.work, exist_ok=True)
    deck = os.path.join(args.work, "strict.drc")
    database = os.path.join(args.work, f"{args.top}.lyrdb")
    log = os.path.join(args.work, f"{args.top}.log")
    try:
        if not os.path.isfile(args.gds):
            raise RuntimeError(f"no GDS at {args.gds}")
        strict_deck(deck)
        if os.path.exists(database):
            os.remove(database)
        with open(log, "w") as handle:
            run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
                                  "-rd", f"topcell={args.top}", "-rd", f"report={os.path.abspath(database)}"],
                                 stdout=handle, stderr=subprocess.STDOUT)
        if run.returncode != 0:
            raise RuntimeError(f"KLayout ended with {run.returncode}; see {log}")
        if not os.path.isfile(database):
            raise RuntimeError(f"KLayout wrote no marker database; see {log}")
        categories, markers = read_markers(database)
        if not categories:
            raise RuntimeError(f"{database}: no rule categories")
    except (OSError, RuntimeError, ElementTree.ParseError) as error:
        print(f"FAIL {name}: {error}")
        return 1

    counts = {}
    for category, ratio, _ in markers:
        counts[category] = counts.get(category, 0) + 1
    lines = [f"Strict antenna check of {args.top}", "", f"GDS {args.gds}", f"Deck: the kit's antenna deck with a diode "
             f"counted for no gate ({deck})", f"Rules run {len(categories)}, markers {len(markers)}", ""]
    for category, count in sorted(counts.items()):
        worst = max((ratio for c, ratio, _ in markers if c == category and ratio is not None), default=None)
        worst_text = f", largest ratio {worst:.1f}" if worst is not None else ""
        lines.append(f"{category}: {count} markers{worst_text}")
    for category, ratio, where in markers[:50]:
        ratio_text = f" ratio {ratio:.1f}" if ratio is not None else ""
        lines.append(f"  {category}{ratio_text} at {where}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    if markers:
        for category, count in sorted(counts.items()):
            print(f"FAIL {category}: {count} markers")
        print(f"FAIL {name}: {len(markers)} markers over {len(counts)} rules; report {args.report}")
        return 1
    print(f"PASS {name}: {len(categories)} rules, no marker; report {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
