#!/usr/bin/env python3
"""Whether two DEF files describe the same layout, whatever order their writers gave the statements.

The statements outside sections are compared in order. Each section's entries are compared as multisets, and within
a net's entry the routed paths (the first and each one after NEW) are compared as a multiset, since their order
carries no meaning; the points of one path keep their order. Whitespace is collapsed. Exit 0 when both hold the same
statements, 1 when they differ (the first differences are printed), 2 when a file can't be read.
"""
import argparse
import re
import sys
from collections import Counter

SECTION = re.compile(r"^(?P<name>[A-Z]+)\s+\d+\s*$")
ROUTING = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD|SHIELD \S+) ")


def canonical_entry(entry):
    """A net's or special net's entry with its routed paths sorted; any other entry as it is."""
    match = ROUTING.search(entry)
    if not match:
        return entry
    head, wiring = entry[:match.start()], entry[match.start():]
    parts = re.split(r" NEW ", wiring)
    first = parts[0]
    keyword = ROUTING.match(first)
    prefix, first_path = first[:keyword.end()], first[keyword.end():]
    # Properties after the wiring (+ USE, + WEIGHT ...) stay with the last path's text; split them off.
    tail = ""
    last = parts[-1] if len(parts) > 1 else first_path
    extra = re.search(r" \+ (?!RECT|MASK|VIRTUAL|SHAPE|STYLE)[A-Z]", last)
    if extra:
        tail = last[extra.start():]
        last = last[:extra.start()]
        if len(parts) > 1:
            parts[-1] = last
        else:
            first_path = last
    paths = sorted([first_path] + parts[1:])
    return f"{head}{prefix.strip()} [{' | '.join(paths)}]{tail}"


def read_def(path):
    """The statements outside sections in order, and each section's canonical entries as a multiset.

    A section opens at a line 'NAME count ;' (or PROPERTYDEFINITIONS) and closes at 'END NAME'; statements end at ';'.
    """
    outside, sections = [], {}
    current, buffer = None, ""
    for number, raw in enumerate(open(path), 1):
        line = " ".join(raw.split("#", 1)[0].split())
        if not line:
            continue
        if current is not None and line == f"END {current}":
            if buffer:
                raise ValueError(f"{path}:{number}: statement without ';' before END {current}: {buffer[:80]}")
            outside.append(line)
            current = None
            continue
        if current is None and not buffer:
            header = SECTION.match(line.rstrip(" ;")) if line.endswith(";") else None
            if header or line == "PROPERTYDEFINITIONS":
                current = header.group("name") if header else line
                sections[current] = Counter()
                outside.append(line)
                continue
            if line == "END DESIGN":
                outside.append(line)
                continue
        buffer = f"{buffer} {line}".strip()
        while ";" in buffer:
            statement, buffer = buffer.split(";", 1)
            statement, buffer = statement.strip(), buffer.strip()
            if not statement:
                continue
            if current is None:
                outside.append(statement)
            elif statement.startswith("- ") or current == "PROPERTYDEFINITIONS":
                sections[current][canonical_entry(statement)] += 1
            else:
                raise ValueError(f"{path}:{number}: unparsed statement in {current}: {statement[:80]}")
    if current is not None or buffer:
        raise ValueError(f"{path}: ends inside {current or 'a statement'}")
    if "END DESIGN" not in outside:
        raise ValueError(f"{path}: no END DESIGN")
    return outside, sections


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--show", type=int, default=5, help="differences printed per section")
    args = parser.parse_args()

    try:
        first_outside, first_sections = read_def(args.first)
        second_outside, second_sections = read_def(args.second)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"def_same: could not read: {error}")
        return 2

    differences = 0
    if first_outside != second_outside:
        only_first = [s for s in first_outside if s not in second_outside]
        only_second = [s for s in second_outside if s not in first_outside]
        differences += max(1, len(only_first) + len(only_second))
        print(f"def_same: the statements outside sections differ ({len(first_outside)} against {len(second_outside)})")
        for statement in only_first[:args.show]:
            print(f"  only in {args.first}: {statement[:160]}")
        for statement in only_second[:args.show]:
            print(f"  only in {args.second}: {statement[:160]}")
    for name in sorted(set(first_sections) | set(second_sections)):
        first = first_sections.get(name, Counter())
        second = second_sections.get(name, Counter())
        if first == second:
            continue
        only_first = list((first - second).elements())
        only_second = list((second - first).elements())
        differences += len(only_first) + len(only_second)
        print(f"def_same: {name}: {len(only_first)} entries only in the first, {len(only_second)} only in the second")
        for entry in only_first[:args.show]:
            print(f"  only in {args.first}: {entry[:160]}")
        for entry in only_second[:args.show]:
            print(f"  only in {args.second}: {entry[:160]}")
    entries = sum(sum(section.values()) for section in first_sections.values())
    if differences:
        print(f"def_same: DIFFER: {args.first} and {args.second}")
        return 1
    print(f"def_same: SAME: {args.first} and {args.second} hold the same {len(first_outside)} statements outside "
          f"sections and {entries} entries in {len(first_sections)} sections")
    return 0


if __name__ == "__main__":
    sys.exit(main())
