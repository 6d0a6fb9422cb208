#!/usr/bin/env python3
import argparse
import re
import sys

ROW = re.compile(r"^\s*(?:(\d+)\s+)?(?:([\d.]+)\s+)?([\d.-]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")


def read_trace(path, faults):
    blocks = {}
    name = None
    for line in open(path).read().splitlines():
        header = re.match(r"^### (\S+) (hold|setup)$", line)
        if header:
            name = (header.group(1), header.group(2))
            blocks[name] = {"endpoint": None, "slack": None, "launch": [], "data": [], "capture": [], "hold": None}
            part = "launch"
            continue
        if name is None:
            continue
        block = blocks[name]
        if line.startswith("Endpoint:"):
            block["endpoint"] = line.split(":", 1)[1].strip()
        elif "input external delay" in line:
            part = "data"
        elif "data arrival time" in line and part == "data":
            part = "capture"
        elif re.search(r"library (hold|setup) time", line):
            block["hold"] = float(line.split()[0])
        elif re.search(r"slack \((MET|VIOLATED)\)", line):
            block["slack"] = float(line.split()[0])
            part = None
        elif part and ("^ " in line or "v " in line) and "(" in line:
            fields = line.split()
            try:
                arrow = fields.index("^") if "^" in fields else fields.index("v")
                delay, time = float(fields[arrow - 2]), float(fields[arrow - 1])
            except (ValueError, IndexError):
                faults.append(f"{path}: row not read: {line}")
                continue
            block[part].append((fields[arrow + 1], fields[arrow], delay, time,
                                fields[arrow + 2].strip("()") if len(fields) > arrow + 2 else ""))
    for key, block in blocks.items():
        if block["endpoint"] is None or block["slack"] is None or not block["data"]:
            faults.append(f"{path}: {key[0]} {key[1]}: path not read")
    if not blocks:
        faults.append(f"{path}: no traced port")
    return blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--names", default="first second")
    parser.add_argument("--only", default="", help="checks to show (hold, setup); default both")
    args = parser.parse_args()
    faults = []
    first, second = read_trace(args.first, faults), read_trace(args.second, faults)
    left, right = args.names.split()
    for key in sorted(set(first) | set(second)):
        if args.only and key[1] not in args.only.split():
            continue
        if key not in first or key not in second:
            faults.append(f"{key[0]} {key[1]}: traced in one file only")
            continue
        a, b = first[key], second[key]
        print(f"\n{key[0]} {key[1]}: {left} {a['slack']:.4f} ns to {a['endpoint']}; "
              f"{right} {b['slack']:.4f} ns to {b['endpoint']}")
        for part in ("data", "capture"):
            print(f"  {part} path{'':22} {left:>16} {right:>16} {'difference':>11}")
            rows_b = {row[0]: row for row in b[part]}
            seen = set()
            for row in a[part]:
                other = rows_b.get(row[0])
                seen.add(row[0])
                pin = f"{row[1]} {row[0]} ({row[4]})"
                if other:
                    print(f"    {pin:52} {row[2]:8.4f} {other[2]:8.4f} {(other[2] - row[2]) * 1000:+8.1f} ps")
                else:
                    print(f"    {pin:52} {row[2]:8.4f} {'':8} ({left} only)")
            for row in b[part]:
                if row[0] not in seen:
                    pin = f"{row[1]} {row[0]} ({row[4]})"
                    print(f"    {pin:52} {'':8} {row[2]:8.4f} ({right} only)")
            total_a = a[part][-1][3] - a[part][0][3] + a[part][0][2] if a[part] else 0.0
            total_b = b[part][-1][3] - b[part][0][3] + b[part][0][2] if b[part] else 0.0
            print(f"    {'total':52} {total_a:8.4f} {total_b:8.4f} {(total_b - total_a) * 1000:+8.1f} ps")
        if a["hold"] is not None and b["hold"] is not None:
            print(f"    {'library check time':52} {a['hold']:8.4f} {b['hold']:8.4f} {(b['hold'] - a['hold']) * 1000:+8.1f} ps")
    for fault in faults:
        print(f"FAULT {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
