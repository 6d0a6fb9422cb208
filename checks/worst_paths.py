#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

LATE = ("setup", "output_setup", "recovery")
EARLY = ("hold", "output_hold", "removal")
ROW = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+){0,2}(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])?\s*(.*)$")


def worst_items(report, mode, corner, kinds):
    items = []
    for item in report["checks"]["slack"]["items"]:
        kind, item_mode, item_corner = item["name"].split("/")
        if kind in kinds and item_mode == mode and item_corner == corner:
            match = re.match(r"(-?[\d.e+-]+) ns .*?, (\S+) to (\S+)$", item["text"])
            if not match:
                raise ValueError(f"unparsed slack item: {item['name']}: {item['text']}")
            items.append((float(match.group(1)), kind, match.group(2), match.group(3)))
    if not items:
        raise ValueError(f"no {'/'.join(kinds)} item for {mode} at {corner}")
    return min(items)


def paths(text):
    blocks = re.split(r"\n(?=Startpoint: )", text)
    return [block for block in blocks if block.startswith("Startpoint: ")]


def point(name):
    # An instance pin in the sign-off item, or a port.
    return name.rsplit("/", 1)[0] if "/" in name else name


def breakdown(block):
    lines = block.splitlines()
    start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
    arrival_end = next(i for i, line in enumerate(lines) if line.strip().endswith("data arrival time"))
    required_end = next(i for i, line in enumerate(lines) if line.strip().endswith("data required time"))
    figures = {"arrival": float(lines[arrival_end].split()[0])}
    edge = None
    for line in lines[:arrival_end]:
        match = ROW.match(line)
        if not match:
            continue
        delay, time, description = float(match.group(1)), float(match.group(2)), match.group(4)
        if description.startswith("clock ") and "edge" in description:
            edge = time
        elif description.startswith("input external delay"):
            figures["external_in"] = delay
            figures["launch"] = 0.0
        elif description.startswith(start + "/") and "launch" not in figures:
            figures["launch"] = time - edge
    capture_edge = None
    for line in lines[arrival_end + 1:required_end]:
        match = ROW.match(line)
        if not match:
            continue
        delay, time, description = float(match.group(1)), float(match.group(2)), match.group(4)
        if description.startswith("clock ") and "edge" in description:
            capture_edge = time
        elif description.startswith(end + "/") and "capture" not in figures:
            figures["capture"] = time - capture_edge
        elif description.startswith("output external delay"):
            figures["external_out"] = abs(delay)
        elif description.startswith("library "):
            figures["library"] = delay
    if "launch" in figures and edge is not None:
        figures["data"] = figures["arrival"] - edge - figures["launch"] - figures.get("external_in", 0.0)
    return figures


def describe(figures):
    parts = []
    if "external_in" in figures:
        parts.append(f"input delay {figures['external_in']:.3f}")
    if "launch" in figures and "external_in" not in figures:
        parts.append(f"launch clock {figures['launch']:.3f}")
    if "data" in figures:
        parts.append(f"data {figures['data']:.3f}")
    if "external_out" in figures:
        parts.append(f"output delay {figures['external_out']:.3f}")
    if "capture" in figures:
        parts.append(f"capture clock {figures['capture']:.3f}")
    if "library" in figures:
        parts.append(f"library {figures['library']:+.3f}")
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Worst late and early path of each mode and corner of a sign-off run.")
    parser.add_argument("run", help="a sign-off run's folder (report.json and timing/)")
    args = parser.parse_args()
    report = json.load(open(os.path.join(args.run, "report.json")))
    timing = os.path.join(args.run, "timing")
    faults = 0
    print(f"{report['name']}: {report['verdict']}")
    print(f"{'mode':6} {'corner':16} {'check':12} {'slack ns':>9}  path  (ns: what makes it up)")
    for mode in sorted(os.listdir(timing)):
        for corner in sorted(os.listdir(os.path.join(timing, mode))):
            for kinds, file_name in ((LATE, "setup.rpt"), (EARLY, "hold.rpt")):
                slack, kind, start, end = worst_items(report, mode, corner, kinds)
                text = open(os.path.join(timing, mode, corner, file_name)).read()
                found = [block for block in paths(text)
                         if re.search(r"^Startpoint: " + re.escape(point(start)) + r"\s", block, re.M)
                         and re.search(r"^Endpoint: " + re.escape(point(end)) + r"\s", block, re.M)]
                detail = describe(breakdown(found[0])) if found else "path not in the timing report"
                faults += not found
                print(f"{mode:6} {corner:16} {kind:12} {slack:9.3f}  {start} to {end}  ({detail})")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
