#!/usr/bin/env python3
"""Two copies of a DEF for the DEF comparison's own test: one with the NETS entries in reverse order and each net's
routed paths rotated, which must compare the same, and that copy again with one point of a named net moved, which
must not."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--net", required=True, help="the net whose first routed point is moved in the bad copy")
    parser.add_argument("--reordered", required=True)
    parser.add_argument("--moved", required=True)
    args = parser.parse_args()

    text = open(args.def_path).read()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not section:
        print(f"def_same_bad: {args.def_path} has no NETS section")
        return 1
    entries = re.findall(r"^ *- .*?;\n", section.group(1), re.M | re.S)
    if "".join(entries) != section.group(1):
        print(f"def_same_bad: NETS of {args.def_path} is not a list of '- ... ;' entries")
        return 1

    def rotate(entry):
        body = entry.rstrip()
        if not body.endswith(";"):
            return entry
        lines = body[:-1].rstrip().split("\n")
        news = [index for index, line in enumerate(lines) if line.lstrip().startswith("NEW ")]
        if len(news) < 2:
            return entry
        # the paths after the first NEW, moved one place on, and the ';' put back after the last
        first, last = news[0], news[-1]
        lines = lines[:first] + lines[first + 1:last + 1] + [lines[first]] + lines[last + 1:]
        return "\n".join(lines) + " ;\n"

    reordered = [rotate(entry) for entry in reversed(entries)]
    reordered_text = text[:section.start(1)] + "".join(reordered) + text[section.end(1):]
    open(args.reordered, "w").write(reordered_text)

    target = f"- {args.net} "
    moved, done = [], False
    for entry in reordered:
        if not done and entry.lstrip().startswith(target):
            point = re.search(r"\( (-?\d+) (-?\d+) \)", entry[entry.find("+ ROUTED"):])
            if not point:
                print(f"def_same_bad: {args.net} has no routed point")
                return 1
            start = entry.find("+ ROUTED") + point.start(1)
            value = int(point.group(1))
            entry = entry[:start] + str(value + 10) + entry[start + len(point.group(1)):]
            done = True
        moved.append(entry)
    if not done:
        print(f"def_same_bad: {args.def_path} has no net {args.net}")
        return 1
    open(args.moved, "w").write(text[:section.start(1)] + "".join(moved) + text[section.end(1):])
    print(f"def_same_bad: {len(entries)} nets reversed into {args.reordered}; {args.net} moved by 10 units in {args.moved}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
