#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

# Layer numbers of the kit's layer map that carry the ECO's masks.
LOWER = {(8, 0): "Metal1", (19, 0): "Via1", (10, 0): "Metal2", (29, 0): "Via2", (30, 0): "Metal3"}


def top_cell(layout):
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise SystemExit(f"expected one top cell, found {len(tops)}")
    return tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    base, eco = db.Layout(), db.Layout()
    base.read(args.base)
    eco.read(args.eco)
    base_top, eco_top = top_cell(base), top_cell(eco)
    keys = sorted({(info.layer, info.datatype) for info in base.layer_infos()} |
                  {(info.layer, info.datatype) for info in eco.layer_infos()})

    # XOR OF EVERY LAYER
    # Shapes are compared flat through the hierarchy, each layer in a deep region so that the lanes stay cells.
    store = db.DeepShapeStore()
    store.threads = args.threads
    changed, lines = [], []
    for layer, datatype in keys:
        index_a = base.find_layer(layer, datatype)
        index_b = eco.find_layer(layer, datatype)
        region_a = db.Region(base_top.begin_shapes_rec(index_a), store) if index_a is not None else db.Region()
        region_b = db.Region(eco_top.begin_shapes_rec(index_b), store) if index_b is not None else db.Region()
        difference = region_a ^ region_b
        count = difference.count()
        name = LOWER.get((layer, datatype), "")
        lines.append(f"{layer}/{datatype} {name} {'differs, ' + str(count) + ' polygons' if count else 'same'}")
        if count:
            changed.append((layer, datatype))
    outside = [key for key in changed if key not in LOWER]
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
        out.write(f"layers that differ: {' '.join(f'{l}/{d}' for l, d in changed) or 'none'}\n")
        out.write(f"layers that differ above Metal3 or below Metal1: {' '.join(f'{l}/{d}' for l, d in outside) or 'none'}\n")
    print(open(args.report).read(), end="")
    if outside:
        sys.exit(1)


if __name__ == "__main__":
    main()
