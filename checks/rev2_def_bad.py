#!/usr/bin/env python3
import argparse
import re

# Each bad copy breaks one rule of the DEF comparison, named by the rule that must refuse it.
CASES = {
    "metal4": "Via3 and above on signal nets",
    "component": "components moved",
    "neighbour": "nets changed beyond the patch's",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the ECO'd DEF")
    parser.add_argument("--out", required=True, help="stem of the bad copies")
    parser.add_argument("--skip", nargs="*", default=[], help="nets that the ECO changed")
    args = parser.parse_args()
    text = open(args.def_path).read()
    nets_at = text.index("\nNETS ")

    # One Metal4 segment of a signal net moved by one track.
    match = re.compile(r"NEW Metal4 \( (\d+) (\d+) \) \( (\S+) (\S+) \)").search(text, nets_at)
    x = int(match.group(1)) + 480
    bad = text[:match.start()] + f"NEW Metal4 ( {x} {match.group(2)} ) ( {match.group(3)} {match.group(4)} )" \
        + text[match.end():]
    open(f"{args.out}_metal4.def", "w").write(bad)

    # One placed cell moved by one site.
    match = re.compile(r"(- \S+ sg13g2_\w+ \+ PLACED \( )(\d+)").search(text)
    bad = text[:match.start(2)] + str(int(match.group(2)) + 480) + text[match.end(2):]
    open(f"{args.out}_component.def", "w").write(bad)

    # One Metal2 segment of a net that the patch does not touch moved by one track.
    pattern = re.compile(r"^    - (\S+) .*?;\n", re.M | re.S)
    for entry in pattern.finditer(text, nets_at):
        if entry.group(1) in args.skip:
            continue
        segment = re.search(r"NEW Metal2 \( (\d+) (\d+) \) \( \* (\d+) \)", entry.group(0))
        if segment:
            start = entry.start() + segment.start()
            moved = f"NEW Metal2 ( {int(segment.group(1)) + 480} {segment.group(2)} ) ( * {segment.group(3)} )"
            bad = text[:start] + moved + text[entry.start() + segment.end():]
            open(f"{args.out}_neighbour.def", "w").write(bad)
            break
    for case, rule in CASES.items():
        print(f"{args.out}_{case}.def: {rule}")


if __name__ == "__main__":
    main()
