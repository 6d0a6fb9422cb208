#!/usr/bin/env python3
import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the ECO'd GDS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # One Metal4 rectangle added at the die's lower left corner, a mask that the ECO must leave alone.
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cells()[0]
    metal4 = layout.layer(50, 0)
    top.shapes(metal4).insert(db.Box(0, 0, 2000, 2000))
    layout.write(args.out)


if __name__ == "__main__":
    main()
