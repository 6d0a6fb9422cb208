#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

from layout import CELL_LEF, SRAM_LEF

BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)
MACRO = (190, 215, 235)
LOGIC = (200, 200, 200)
SPARE = (215, 30, 30)
FLOP = (20, 20, 160)
USED = (0, 160, 60)
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap)")


# IMAGE

def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


class Canvas:
    def __init__(self, die, width):
        self.die = die
        self.scale = width / (die[2] - die[0])
        self.width = width
        self.height = int(round((die[3] - die[1]) * self.scale))
        self.pixels = bytearray(BACKGROUND * (self.width * self.height))

    def box(self, rect, colour, grow=0):
        x1 = int((rect[0] - self.die[0]) * self.scale) - grow
        x2 = int((rect[2] - self.die[0]) * self.scale) + grow
        y1 = int((self.die[3] - rect[3]) * self.scale) - grow
        y2 = int((self.die[3] - rect[1]) * self.scale) + grow
        for y in range(max(0, y1), min(self.height, y2 + 1)):
            start = (y * self.width + max(0, x1)) * 3
            count = max(0, min(self.width - 1, x2) - max(0, x1) + 1)
            self.pixels[start:start + 3 * count] = bytes(colour) * count

    def frame(self, rect, colour):
        x1, y1, x2, y2 = rect
        self.box((x1, y1, x2, y1), colour)
        self.box((x1, y2, x2, y2), colour)
        self.box((x1, y1, x1, y2), colour)
        self.box((x2, y1, x2, y2), colour)


# READERS

def lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                name = words[1]
                macros[name] = {"size": None, "block": False}
            elif name and words[:1] == ["CLASS"]:
                macros[name]["block"] = words[1] == "BLOCK"
            elif name and words[:1] == ["SIZE"]:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return macros


def def_components(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        raise ValueError(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    unit = int(units.group(1))
    components = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not place:
            raise ValueError(f"{path}: {words[1]} has no place")
        components.append((words[1], words[2], int(place.group(1)) / unit, int(place.group(2)) / unit, place.group(3)))
    return tuple(int(value) / unit for value in die.groups()), components


def used_spares(path):
    names = set()
    for line in open(path):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 3 or not words[1].startswith("spare_"):
            raise ValueError(f"{path}: unparsed line: {line.rstrip()}")
        names.add(words[1])
    if not names:
        raise ValueError(f"{path}: names no spare cell")
    return names


# PICTURE
# Macros and the level's own cells are drawn pale, the spare groups' gates red and their flops blue, each cell grown
# by a pixel so that a group reads as one mark at the document's width. With --used, the spares that a list of
# spares used names are drawn green and grown by two pixels, over the others; each must be in the layout.

def main():
    parser = argparse.ArgumentParser(description="A picture of a level's spare groups over its macros and cells.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=520)
    parser.add_argument("--png", required=True)
    parser.add_argument("--used", help="a list of spares used: group, spare cell and patch instance per line")
    args = parser.parse_args()

    try:
        macros = lef_macros([CELL_LEF, SRAM_LEF] + args.lef)
        die, components = def_components(args.def_path)
        used = used_spares(args.used) if args.used else set()
    except (OSError, ValueError) as error:
        print(f"spare_picture: could not read the inputs: {error}")
        return 1
    canvas = Canvas(die, args.width)

    spares = 0
    used_rects = []
    for name, master, x, y, orient in components:
        macro = macros.get(master)
        if macro is None or macro["size"] is None:
            print(f"spare_picture: no LEF size for {master}")
            return 1
        width, height = macro["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        rect = (x, y, x + width, y + height)
        if macro["block"]:
            canvas.box(rect, MACRO)
            canvas.frame(rect, OUTLINE)
        elif name.startswith("spare_"):
            canvas.box(rect, FLOP if "sdfrbp" in master else SPARE, grow=1)
            spares += 1
            if name in used:
                used_rects.append((name, rect))
        elif not NOT_LOGIC.match(master):
            canvas.box(rect, LOGIC)
    if not spares:
        print(f"spare_picture: {args.def_path} holds no spare cell")
        return 1

    missing = sorted(used - {name for name, rect in used_rects})
    if missing:
        print(f"spare_picture: {len(missing)} spares used are not spare cells of {args.def_path}: {' '.join(missing[:5])}")
        return 1
    for name, rect in used_rects:
        canvas.box(rect, USED, grow=2)

    canvas.frame(die, OUTLINE)
    write_png(args.png, canvas.width, canvas.height, canvas.pixels)
    marked = f", {len(used_rects)} of them marked used" if used else ""
    print(f"spare_picture: {spares} spare cells drawn into {args.png}{marked}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
