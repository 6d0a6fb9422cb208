#!/usr/bin/env python3
"""A bad input for the hand-off Liberty check: a copy of a Liberty view with one arc of one pin shifted.

Every value of the constraint tables of the first timing group of the given type under the pin is moved by the
given amount, so that a model with a wrong arc is offered to the check. The script fails if it finds no such arc.
"""
import argparse
import re
import sys


def block_end(text, start):
    """Index just after the brace that closes the group whose opening brace is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--type", required=True, help="timing_type of the arc, such as setup_rising")
    parser.add_argument("--shift", type=float, required=True, help="ns added to every value of the arc")
    args = parser.parse_args()

    text = open(args.lib).read()
    pin = re.search(r'pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(args.pin), text)
    if not pin:
        print(f"FAIL wrong_arc: no pin {args.pin} in {args.lib}")
        return 1
    pin_end = block_end(text, pin.end() - 1)
    position = pin.end()
    while True:
        timing = re.compile(r"timing\s*\(\s*\)\s*\{").search(text, position, pin_end)
        if not timing:
            print(f"FAIL wrong_arc: pin {args.pin} has no arc of type {args.type}")
            return 1
        timing_end = block_end(text, timing.end() - 1)
        group = text[timing.start():timing_end]
        if re.search(r"timing_type\s*:\s*%s\s*;" % re.escape(args.type), group):
            break
        position = timing_end

    changed = 0

    def shift_values(match):
        nonlocal changed
        def shift_number(number):
            nonlocal changed
            changed += 1
            return f"{float(number.group(0)) + args.shift:.5f}"
        return re.sub(r"-?\d+(\.\d+)?([eE][-+]?\d+)?", shift_number, match.group(0))

    group = re.sub(r"values\s*\((.*?)\)\s*;", shift_values, group, flags=re.S)
    if changed == 0:
        print(f"FAIL wrong_arc: the {args.type} arc of {args.pin} holds no values")
        return 1
    with open(args.out, "w") as out:
        out.write(text[:timing.start()] + group + text[timing_end:])
    print(f"wrong_arc: {changed} values of the {args.type} arc of {args.pin} moved by {args.shift} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
