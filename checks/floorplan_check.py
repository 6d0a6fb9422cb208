#!/usr/bin/env python3
import argparse
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                        "RM_IHPSG13_1P_256x32_c2_bm_bist.lef")
CELL_LEF = os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")

UTILIZATION = (50.0, 54.0)
OUTLINE = (689500.0, 694000.0)
ASPECT = (2.0, 0.02)
HALO = 20.0
EAST_ZONE_START = 675.0 / 1225.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TOP_SIGNAL_LAYERS = SIGNAL_LAYERS + ["TopMetal1"]
MAX_CHANNEL = 30.0
PIN_SIDES = [
    ("west", ("smp_", "afe_", "clk", "rst_n", "scan_en", "test_mode")),
    ("north", ("xtn_", "scan_in")),
    ("south", ("xts_", "scan_out")),
    ("east", ("det_", "mark_", "dsk_", "rb_")),
]
PLAIN_FLOPS = re.compile(r"^sg13g2_dfrbpq?_\d+$")
REPEATERS = {re.compile(r"^sg13g2_buf_\d+$"): "X", re.compile(r"^sg13g2_inv_\d+$"): "Y"}

results = []


def report(name, ok, detail):
    ok = bool(ok)
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


# READERS

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] in (["MACRO"], ["SITE"]) and len(words) == 2:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / unit for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        site = match.group(1)
        x, y, across, up, step_x, step_y = (float(v) for v in match.groups()[1:])
        rows.append((site, x / unit, y / unit, across * step_x / unit))
    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", item)
        location = (float(place.group(1)) / unit, float(place.group(2)) / unit, place.group(3)) if place else None
        components[unescape(words[1])] = (words[2], location)
    pins = {}
    for item in statements(text, "PINS"):
        name = unescape(item.split()[1])
        if re.search(r"\+ USE (POWER|GROUND)", item):
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \)", item)
        layer = re.search(r"\+ LAYER (\S+)", item)
        pins[name] = ((float(place.group(1)) / unit, float(place.group(2)) / unit) if place else None,
                      layer.group(1) if layer else None)
    nets = {}
    for item in statements(text, "NETS"):
        name = unescape(item.split()[1])
        nets[name] = [tuple(unescape(w) for w in pair) for pair in re.findall(r"\( (\S+) (\S+) \)", item)]
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def box_of(component, sizes):
    master, location = component
    if location is None or master not in sizes:
        return None
    x, y, orient = location
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# LANE CHECKS

def check_lane(design, sizes, config, synth):
    die_lx, die_ly, die_ux, die_uy = design["die"]
    width, height = die_ux - die_lx, die_uy - die_ly
    components = design["components"]
    srams = {name: c for name, c in components.items() if c[0].startswith("RM_IHPSG13_")}
    sram_boxes = {name: box_of(c, sizes) for name, c in srams.items()}
    boxes = [(x, y, x + length, y + sizes.get(site, (0, 0))[1]) for site, x, y, length in design["rows"]]
    boxes += [b for b in sram_boxes.values() if b]
    if not boxes:
        report("core", False, "no rows or macros in the DEF")
        return
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Utilization at the floorplan: synthesized cells and macros over the core.
    if synth:
        cells = re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", open(synth).read(), re.M)
        known = [c for c in cells if c in sizes]
        unknown = sorted(set(c for c in cells if c not in sizes and c not in ("module", "input", "output", "wire")))
        area = sum(sizes[c][0] * sizes[c][1] for c in known)
        share = 100.0 * area / core_area
        report("utilization", UTILIZATION[0] <= share <= UTILIZATION[1] and not unknown,
               f"{share:.1f}% of {core_area:.0f} um2 from {len(known)} synthesized cells and macros"
               + (f", cells without a size: {unknown}" if unknown else ""))
    else:
        report("utilization", False, "no synthesized netlist given, so the floorplan utilization is unknown")
    # The outline is set as coordinates at the figures of RTL freeze.
    outline = [float(v) for v in config.get("DIE_AREA", "").split()]
    outline_area = (outline[2] - outline[0]) * (outline[3] - outline[1]) if len(outline) == 4 else 0.0
    report("outline setting", OUTLINE[0] <= outline_area <= OUTLINE[1] and config.get("CORE_AREA"),
           f"DIE_AREA = {config.get('DIE_AREA', 'unset')} ({outline_area:.0f} um2), CORE_AREA = {config.get('CORE_AREA', 'unset')}")

    aspect = width / height
    report("aspect", abs(aspect - ASPECT[0]) <= ASPECT[0] * ASPECT[1], f"{width:.2f} x {height:.2f} um, {aspect:.3f} : 1")

    # SRAMs: two, in the east zone, against the north and south core edges, pins facing the centre.
    report("sram count", len(srams) == 2, f"{len(srams)} SRAMs")
    east_start = die_lx + width * EAST_ZONE_START
    for name, component in sorted(srams.items()):
        box = sram_boxes[name]
        orient = component[1][2] if component[1] else None
        if box is None:
            report(f"sram {name}", False, "not placed")
            continue
        inside = core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3]
        report(f"sram {name} in east zone", inside and box[0] >= east_start,
               f"x {box[0]:.2f} to {box[2]:.2f}, east zone from {east_start:.2f}, core x to {core[2]:.2f}")
        north = abs(box[3] - core[3]) < 0.01
        south = abs(box[1] - core[1]) < 0.01
        # The macro's pins lie on its bottom edge: N faces them south, FS (mirrored) north.
        facing = (north and orient == "N") or (south and orient == "FS")
        report(f"sram {name} edge and orientation", (north or south) and facing,
               f"{'north' if north else 'south' if south else 'neither'} edge, orientation {orient}")
    if len(srams) == 2:
        edges = sorted(abs(b[3] - core[3]) < 0.01 for b in sram_boxes.values() if b)
        report("sram edges", edges == [False, True], "one SRAM against each of the north and south edges")

    # Halo free of standard cells.
    intruders = []
    for name, component in components.items():
        if name in srams or component[0] not in sizes:
            continue
        box = box_of(component, sizes)
        for sram_box in sram_boxes.values():
            if box and sram_box and overlaps(box, (sram_box[0] - HALO, sram_box[1] - HALO, sram_box[2] + HALO, sram_box[3] + HALO)):
                intruders.append(name)
    report("halo", not intruders, f"{len(intruders)} standard cells within {HALO:g} um of an SRAM"
           + (f", such as {intruders[:3]}" if intruders else ""))
    halo = config.get("MACRO_PLACE_HALO", "").split()
    report("halo setting", halo == [f"{HALO:g}"] * 2, f"MACRO_PLACE_HALO = {' '.join(halo)}")

    # Pin sides and layers.
    wrong, unplaced, layers = [], [], set()
    for pin, (location, layer) in sorted(design["pins"].items()):
        side = next((s for s, prefixes in PIN_SIDES if pin.startswith(prefixes)), None)
        if location is None:
            unplaced.append(pin)
            continue
        layers.add(layer)
        x, y = location
        gaps = {"west": x - die_lx, "east": die_ux - x, "south": y - die_ly, "north": die_uy - y}
        nearest = min(gaps, key=gaps.get)
        if side is None or nearest != side or gaps[nearest] > 1.0:
            wrong.append(f"{pin} on {nearest}")
    report("pin sides", not wrong and not unplaced and design["pins"],
           f"{len(design['pins'])} signal pins" + (f", wrong: {wrong[:6]}" if wrong else "")
           + (f", unplaced: {unplaced[:6]}" if unplaced else ""))

    # Decision links: a south output and the north input it drives in the next lane share an x.
    pairs = []
    for pin in design["pins"]:
        match = re.match(r"^xtn_(dec|stb)_(in|out)(.*)$", pin)
        if match:
            other = f"xts_{match.group(1)}_{'out' if match.group(2) == 'in' else 'in'}{match.group(3)}"
            pairs.append((pin, other))
    apart = []
    for north, south in sorted(pairs):
        a, b = design["pins"].get(north, (None, None))[0], design["pins"].get(south, (None, None))[0]
        if a is None or b is None or abs(a[0] - b[0]) > 0.005:
            apart.append(f"{north}/{south}")
    report("link pins aligned", pairs and not apart, f"{len(pairs)} pairs" + (f", apart: {apart}" if apart else ""))

    low, high = config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")
    report("routing layers", low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and layers <= set(SIGNAL_LAYERS),
           f"signals {low} to {high}, pins on {sorted(layers)}")

    check_scan(design, "", True)


def check_scan(design, label, balanced):
    components = design["components"]
    plain = sorted(n for n, c in components.items() if PLAIN_FLOPS.match(c[0]))
    scan = {n for n, c in components.items() if c[0].startswith("sg13g2_sdf")}
    report(f"{label}scan flops", not plain and scan, f"{len(scan)} scan flops, {len(plain)} plain flops"
           + (f" such as {plain[:3]}" if plain else ""))

    # Follow each chain from its scan_in pin, through buffers, scan input by scan input, to its scan_out pin.
    loads = {}
    outputs = {}
    for net, pairs in design["nets"].items():
        for inst, pin in pairs:
            loads.setdefault(net, []).append((inst, pin))
            if inst != "PIN" and (pin in ("Q", "X", "Y") or pin.startswith("scan_out")):
                outputs[(inst, pin)] = net

    def next_stage(net, end_pin):
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN" and pin == end_pin:
                    found.append(("PIN", pin))
                elif pin == "SCD" and inst in scan:
                    found.append((inst, pin))
                elif pin.startswith("scan_in") and components.get(inst, ("",))[0] == "rdc_lane":
                    found.append((inst, pin))
                elif pin == "A" and inst in components:
                    # Repair may have put buffers or inverter pairs into the chain.
                    for pattern, output in REPEATERS.items():
                        if pattern.match(components[inst][0]) and (inst, output) in outputs:
                            queue.append(outputs[(inst, output)])
        return found

    chains = {}
    lanes_passed = {}
    problems = []
    chain_pins = sorted((p for p in design["pins"] if p.startswith("scan_in")), key=lambda p: int(re.sub(r"\D", "", p) or 0))
    for pin in chain_pins:
        index = pin[len("scan_in"):]
        end_pin = f"scan_out{index}"
        net = next((n for n, pairs in loads.items() if ("PIN", pin) in pairs), None)
        members = []
        while net is not None:
            found = next_stage(net, end_pin)
            if len(found) != 1:
                problems.append(f"{pin} branches or stops after {len(members)} flops ({len(found)} ways on)")
                break
            inst, entry = found[0]
            if inst == "PIN":
                break
            if entry.startswith("scan_in"):
                lanes_passed.setdefault(pin, []).append(inst)
                net = outputs.get((inst, "scan_out" + entry[len("scan_in"):]))
                continue
            if inst in members:
                problems.append(f"{pin} loops at {inst}")
                break
            members.append(inst)
            net = outputs.get((inst, "Q"))
        chains[pin] = members
    in_chains = [m for members in chains.values() for m in members]
    missed = scan - set(in_chains)
    lengths = [len(m) for m in chains.values()]
    even = bool(lengths) and max(lengths) - min(lengths) <= 1
    report(f"{label}scan chains", chains and not problems and not missed and len(in_chains) == len(set(in_chains))
           and (even or not balanced),
           f"{len(chains)} chains of {sorted(set(lengths))} flops, {len(missed)} scan flops outside them"
           + (f", through lanes {sorted(set(len(v) for v in lanes_passed.values()))}" if lanes_passed else "")
           + (f", {problems[:3]}" if problems else ""))
    return lanes_passed


# TOP CHECKS

def check_top(design, lane_size, sizes, config):
    lanes = {n: c for n, c in design["components"].items() if re.match(r"^u_lane\d+$", n)}
    report("lane count", len(lanes) == 4, f"{sorted(lanes)}")
    placed = []
    for name in sorted(lanes, key=lambda n: int(n[len("u_lane"):])):
        master, location = lanes[name]
        if location is None:
            report(f"lane {name}", False, "not placed")
            return
        placed.append((name, location))
    report("lane orientation", all(loc[2] == "N" for _, loc in placed), f"{[(n, loc[2]) for n, loc in placed]}")
    xs = {round(loc[0], 3) for _, loc in placed}
    report("lane column", len(xs) == 1, f"lane x positions {sorted(xs)}")
    channels = []
    for (upper, a), (lower, b) in zip(placed, placed[1:]):
        channels.append(a[1] - (b[1] + lane_size[1]))
    report("lane stack", all(0 < c <= MAX_CHANNEL for c in channels),
           f"north to south, channels {[round(c, 2) for c in channels]} um, at most {MAX_CHANNEL:g}")
    gaps = [(a[0], b[1] + lane_size[1], a[0] + lane_size[0], a[1]) for (_, a), (_, b) in zip(placed, placed[1:])]
    crowded = sorted(name for name, component in design["components"].items()
                     if component[0] in sizes and any(overlaps(box_of(component, sizes), gap) for gap in gaps
                                                      if box_of(component, sizes)))
    report("channels hold only wires", not crowded, f"{len(crowded)} cells in the channels"
           + (f", such as {crowded[:3]}" if crowded else ""))
    lanes_passed = check_scan(design, "top ", False)
    threaded = [pin for pin, lanes in lanes_passed.items() if lanes == [name for name, _ in placed]]
    report("top chains through the lanes", len(threaded) == 8, f"{len(threaded)} chains pass lanes 0 to 3 in order")
    low, high = config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")
    report("top routing layers", low in TOP_SIGNAL_LAYERS and high in TOP_SIGNAL_LAYERS, f"signals {low} to {high}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lane-synth")
    parser.add_argument("--lane-config", required=True)
    parser.add_argument("--top-def")
    parser.add_argument("--top-config", default="flow/rdc_top/config.mk")
    args = parser.parse_args()

    sizes = lef_sizes([CELL_LEF, SRAM_LEF])
    lane = read_def(args.lane_def)
    check_lane(lane, sizes, read_config(args.lane_config), args.lane_synth)
    if args.top_def:
        lane_size = (lane["die"][2] - lane["die"][0], lane["die"][3] - lane["die"][1])
        check_top(read_def(args.top_def), lane_size, sizes, read_config(args.top_config))

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
