import math
import os
import re

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
TECH_LEF = os.path.join(PLATFORM, "lef", "sg13g2_tech.lef")
CELL_LEF = os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")
SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                        "RM_IHPSG13_1P_256x32_c2_bm_bist.lef")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class Unparsed(Exception):
    pass


# GEOMETRY

def rect_gap2(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return dx * dx + dy * dy


def rect_reach(stub, pin):
    # Farthest point of the stub from the pin shape, so that the whole stub lies within the reach.
    dx = max(abs(stub[0] - min(max(stub[0], pin[0]), pin[2])), abs(stub[2] - min(max(stub[2], pin[0]), pin[2])))
    dy = max(abs(stub[1] - min(max(stub[1], pin[1]), pin[3])), abs(stub[3] - min(max(stub[3], pin[1]), pin[3])))
    return math.hypot(dx, dy)


def orient_rect(rect, orient, width, height):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    moved = []
    for x, y in corners:
        if orient == "N":
            point = (x, y)
        elif orient == "S":
            point = (width - x, height - y)
        elif orient == "FN":
            point = (width - x, y)
        elif orient == "FS":
            point = (x, height - y)
        elif orient == "W":
            point = (height - y, x)
        elif orient == "E":
            point = (y, width - x)
        elif orient == "FW":
            point = (y, x)
        elif orient == "FE":
            point = (height - y, width - x)
        else:
            raise Unparsed(f"orientation {orient}")
        moved.append(point)
    (ax, ay), (bx, by) = moved
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def shift(rect, dx, dy):
    return (rect[0] + dx, rect[1] + dy, rect[2] + dx, rect[3] + dy)


# LEF

def lef_statements(path):
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            line = line.split("#")[0].strip()
            if line:
                yield number, line.split()


def read_lef(path, lef):
    block = None                 # (kind, name)
    layer = None
    pin = None
    in_obs = False
    in_table = False
    for number, words in lef_statements(path):
        key = words[0].upper()
        if block is None:
            if key in ("LAYER", "VIA", "MACRO", "VIARULE", "SITE", "NONDEFAULTRULE") and len(words) >= 2:
                block = (key, words[1])
                layer, pin, in_obs, in_table = None, None, False, False
                if key == "LAYER":
                    lef["layers"].setdefault(words[1], {"type": None, "width": None, "spacing": None})
                elif key == "VIA":
                    lef["vias"][words[1]] = []
                elif key == "MACRO":
                    lef["macros"][words[1]] = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obs": []}
            elif key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                block = (key, key)
            continue
        kind, name = block
        if key == "END" and len(words) >= 2 and words[1] == name:
            block = None
            continue
        if kind == "LAYER":
            entry = lef["layers"][name]
            if key == "TYPE":
                entry["type"] = words[1]
            elif key == "SPACINGTABLE":
                in_table = True
            elif key == "WIDTH" and in_table:
                if entry["spacing"] is None:
                    entry["spacing"] = float(words[2])
                if words[-1] == ";":
                    in_table = False
            elif key == "WIDTH" and entry["width"] is None:
                entry["width"] = float(words[1])
            elif key == "SPACING" and entry["spacing"] is None:
                entry["spacing"] = float(words[1])
            elif key == "PARALLELRUNLENGTH":
                in_table = True
        elif kind == "VIA":
            if key == "LAYER":
                layer = words[1]
            elif key in ("RECT", "POLYGON"):
                lef["vias"][name].append((layer, shape_box(words, path, number)))
        elif kind == "MACRO":
            macro = lef["macros"][name]
            if pin is not None:
                if key == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
                elif key == "DIRECTION":
                    macro["pins"][pin]["direction"] = words[1]
                elif key == "USE":
                    macro["pins"][pin]["use"] = words[1]
                elif key == "LAYER":
                    layer = words[1]
                elif key in ("RECT", "POLYGON"):
                    macro["pins"][pin]["shapes"].append((layer, shape_box(words, path, number)))
            elif in_obs:
                if key == "END" and len(words) == 1:
                    in_obs = False
                elif key == "LAYER":
                    layer = words[1]
                elif key in ("RECT", "POLYGON"):
                    macro["obs"].append((layer, shape_box(words, path, number)))
            elif key == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": None, "shapes": []}
            elif key == "OBS":
                in_obs = True
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
    if block is not None:
        raise Unparsed(f"{path}: {block[0]} {block[1]} has no END")


def shape_box(words, path, number):
    values = [w for w in words[1:] if w not in (";", "MASK") and not w.startswith("ITERATE")]
    try:
        numbers = [float(v) for v in values if v != ";"]
    except ValueError:
        raise Unparsed(f"{path}:{number}: {' '.join(words)}")
    if words[0].upper() == "RECT" and len(numbers) != 4 or len(numbers) < 4 or len(numbers) % 2:
        raise Unparsed(f"{path}:{number}: {' '.join(words)}")
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


# DEF

def def_sections(text, names):
    sections = {}
    for name in names:
        match = re.search(rf"^\s*{name}\b[^;]*;(.*?)^\s*END {name}\b", text, re.M | re.S)
        sections[name] = match.group(1) if match else None
    return sections


def def_statements(body):
    for item in body.split(";"):
        words = item.split()
        if words:
            if words[0] != "-":
                raise Unparsed(f"statement does not start with '-': {' '.join(words[:8])}")
            yield words


def read_def(path, lef):
    text = open(path).read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not design or not units:
        raise Unparsed(f"{path}: no DESIGN or UNITS line")
    dbu = int(units.group(1))
    sections = def_sections(text, ["VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"])
    for name in ("COMPONENTS", "PINS", "NETS"):
        if sections[name] is None:
            raise Unparsed(f"{path}: no {name} section")

    vias, cuts = {}, {}
    for name, shapes in lef["vias"].items():
        vias[name] = [(layer, tuple(round(v * dbu) for v in box)) for layer, box in shapes
                      if lef["layers"].get(layer, {}).get("type") != "CUT"]
        cuts[name] = sum(1 for layer, _ in shapes if lef["layers"].get(layer, {}).get("type") == "CUT")
    for words in def_statements(sections["VIAS"] or ""):
        vias[words[1]], cuts[words[1]] = generated_via(words)

    rules = {}
    for words in def_statements(sections["NONDEFAULTRULES"] or ""):
        rule = {}
        index = 2
        while index < len(words):
            if words[index] == "+" and words[index + 1] == "LAYER":
                layer = words[index + 2]
                rule[layer] = {}
                index += 3
                while index < len(words) and words[index] in ("WIDTH", "SPACING", "WIREEXT", "DIAGWIDTH"):
                    rule[layer][words[index]] = int(words[index + 1])
                    index += 2
            elif words[index] == "+" and words[index + 1] in ("HARDSPACING",):
                index += 2
            elif words[index] == "+" and words[index + 1] in ("VIA", "VIARULE", "MINCUTS", "PROPERTY"):
                index += 2
                while index < len(words) and words[index] != "+":
                    index += 1
            else:
                raise Unparsed(f"non-default rule {words[1]}: {' '.join(words[index:index + 4])}")
        rules[words[1]] = rule

    components = {}
    for words in def_statements(sections["COMPONENTS"]):
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
        components[words[1]] = (words[2], (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None)

    pins = {}
    for words in def_statements(sections["PINS"]):
        pins[words[1]] = port_shapes(words, path)

    nets = {}
    for words in def_statements(sections["NETS"]):
        nets[words[1]] = parse_net(words, path)
    special = []
    for words in def_statements(sections["SPECIALNETS"] or ""):
        special.append(parse_special(words, vias))
    return {"design": design.group(1), "dbu": dbu, "vias": vias, "rules": rules, "components": components,
            "pins": pins, "nets": nets, "special": special, "via_cuts": cuts}


def generated_via(words):
    fields = {}
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise Unparsed(f"via {words[1]}: {words[index]}")
        key = words[index + 1]
        index += 2
        values = []
        while index < len(words) and words[index] != "+":
            values.append(words[index])
            index += 1
        fields.setdefault(key, []).append(values)
    if "VIARULE" not in fields:
        shapes = []
        for key in ("RECT",):
            for values in fields.get(key, []):
                numbers = [int(v) for v in values[1:] if v not in "()"]
                shapes.append((values[0], (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                           max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))))
        if not shapes:
            raise Unparsed(f"via {words[1]} has neither a rule nor shapes")
        return shapes, None
    cut_x, cut_y = (int(v) for v in fields["CUTSIZE"][0])
    bottom, _, top = fields["LAYERS"][0]
    space_x, space_y = (int(v) for v in fields["CUTSPACING"][0])
    bottom_x, bottom_y, top_x, top_y = (int(v) for v in fields["ENCLOSURE"][0])
    rows, columns = (int(v) for v in fields.get("ROWCOL", [["1", "1"]])[0])
    origin_x, origin_y = (int(v) for v in fields.get("ORIGIN", [["0", "0"]])[0])
    offsets = [int(v) for v in fields.get("OFFSET", [["0", "0", "0", "0"]])[0]]
    half_x = (columns * cut_x + (columns - 1) * space_x) // 2
    half_y = (rows * cut_y + (rows - 1) * space_y) // 2
    return [(bottom, (origin_x + offsets[0] - half_x - bottom_x, origin_y + offsets[1] - half_y - bottom_y,
                      origin_x + offsets[0] + half_x + bottom_x, origin_y + offsets[1] + half_y + bottom_y)),
            (top, (origin_x + offsets[2] - half_x - top_x, origin_y + offsets[3] - half_y - top_y,
                   origin_x + offsets[2] + half_x + top_x, origin_y + offsets[3] + half_y + top_y))], rows * columns


def port_shapes(words, path):
    shapes = []
    text = " ".join(words)
    for port in re.split(r"\+ PORT\b", text):
        boxes = re.findall(r"\+ LAYER (\S+)(?: MASK \d+| SPACING \d+| DESIGNRULEWIDTH \d+)* "
                           r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        if boxes and not place:
            raise Unparsed(f"{path}: pin {words[1]} has a shape but no place")
        for layer, *numbers in boxes:
            x1, y1, x2, y2 = (int(v) for v in numbers)
            box = orient_rect((x1, y1, x2, y2), place.group(3), 0, 0)
            shapes.append((layer, shift(box, int(place.group(1)), int(place.group(2)))))
    return shapes


NET_KEYS_WITH_VALUES = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "FREQUENCY",
                        "XTALK", "NONDEFAULTRULE", "PROPERTY", "SHIELDNET"}


def parse_net(words, path):
    net = {"connections": [], "use": None, "rule": None, "wires": []}
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        net["connections"].append((words[index + 1], words[index + 2]))
        index = close + 1
    while index < len(words):
        if words[index] != "+":
            raise Unparsed(f"{path}: net {words[1]}: '{words[index]}'")
        key = words[index + 1]
        index += 2
        if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            end = index
            while end < len(words) and words[end] != "+":
                end += 1
            net["wires"].extend(parse_wiring(words[index:end], words[1]))
            index = end
        elif key in NET_KEYS_WITH_VALUES:
            values = []
            while index < len(words) and words[index] != "+":
                values.append(words[index])
                index += 1
            if key == "USE":
                net["use"] = values[0]
            elif key == "NONDEFAULTRULE":
                net["rule"] = values[0]
        else:
            raise Unparsed(f"{path}: net {words[1]}: '+ {key}'")
    return net


def parse_wiring(tokens, name):
    # Items: ("wire", layer, taper, rule, (x1, y1, e1), (x2, y2, e2)), ("patch", layer, box, taper) and
    # ("via", layer, via, orient, x, y).
    items = []
    index = 0
    layer = None
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW" or index == 0:
            if token == "NEW":
                index += 1
            layer = tokens[index]
            index += 1
            taper, rule, last, last_virtual = False, None, None, False
            while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                if tokens[index] == "TAPER":
                    taper = True
                    index += 1
                else:
                    if tokens[index] == "TAPERRULE":
                        rule = tokens[index + 1]
                    index += 2
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise Unparsed(f"net {name}: point {' '.join(values)}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) == 3 else None
            point = (x, y, extension)
            if last is not None and not last_virtual:
                items.append(("wire", layer, taper, rule, last, point))
            last, last_virtual = point, False
            index = close + 1
        elif token == "MASK":
            index += 2
        elif token == "VIRTUAL":
            close = tokens.index(")", index)
            values = tokens[index + 2:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y, None)
            last_virtual = True
            index = close + 1
        elif token == "RECT":
            values = tokens[index + 2:index + 6]
            if tokens[index + 1] != "(" or tokens[index + 6] != ")" or last is None:
                raise Unparsed(f"net {name}: RECT {' '.join(tokens[index:index + 7])}")
            dx1, dy1, dx2, dy2 = (int(v) for v in values)
            items.append(("patch", layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2), taper))
            index += 7
        else:
            if last is None:
                raise Unparsed(f"net {name}: via {token} before any point")
            orient = "N"
            if index + 1 < len(tokens) and tokens[index + 1] in ORIENTS:
                orient = tokens[index + 1]
                index += 1
            items.append(("via", layer, token, orient, last[0], last[1]))
            index += 1
            last_virtual = False
    return items


def parse_special(words, vias):
    # All shapes of a special net, and apart from them its wires and its vias with their places.
    shapes, wires, placed = [], [], []
    text = " ".join(words)
    for part in re.split(r"\+ (?=ROUTED|FIXED|COVER|SHIELD|RECT|POLYGON)", text)[1:]:
        tokens = part.split()
        if tokens[0] in ("RECT", "POLYGON"):
            numbers = [int(v) for v in tokens[2:] if re.fullmatch(r"-?\d+", v)]
            xs, ys = numbers[0::2], numbers[1::2]
            shapes.append((tokens[1], (min(xs), min(ys), max(xs), max(ys))))
            wires.append(shapes[-1])
            continue
        for path in " ".join(tokens[1:]).split(" NEW "):
            path_words = path.split()
            layer, width = path_words[0], int(path_words[1])
            points = []
            index = 2
            while index < len(path_words):
                word = path_words[index]
                if word == "(":
                    close = path_words.index(")", index)
                    values = path_words[index + 1:close]
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                    index = close + 1
                elif word == "+":
                    index += 3 if path_words[index + 1] in ("SHAPE", "MASK", "STYLE") else 2
                elif word in vias and points:
                    for via_layer, box in vias[word]:
                        shapes.append((via_layer, shift(box, *points[-1])))
                    placed.append((word, *points[-1]))
                    index += 1
                elif word in ORIENTS or re.fullmatch(r"-?\d+", word):
                    index += 1
                else:
                    raise Unparsed(f"special net {words[1]}: '{word}'")
            half = width // 2
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                if x1 == x2:
                    wires.append((layer, (x1 - half, min(y1, y2), x1 + half, max(y1, y2))))
                elif y1 == y2:
                    wires.append((layer, (min(x1, x2), y1 - half, max(x1, x2), y1 + half)))
                else:
                    raise Unparsed(f"special net {words[1]}: diagonal wire")
                shapes.append(wires[-1])
    connections = re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])
    return {"name": words[1], "shapes": shapes, "wires": wires, "vias": placed, "connections": connections}


# WIRE SHAPES

def wire_box(item, width):
    _, _, _, _, (x1, y1, e1), (x2, y2, e2) = item
    half = width // 2
    e1 = half if e1 is None else e1
    e2 = half if e2 is None else e2
    if x1 == x2 and y1 == y2:
        return (x1 - max(half, e1), y1 - max(half, e1), x1 + max(half, e1), y1 + max(half, e1))
    if x1 == x2:
        low, high = (y1, e1), (y2, e2)
        if y1 > y2:
            low, high = high, low
        return (x1 - half, low[0] - low[1], x1 + half, high[0] + high[1])
    if y1 == y2:
        low, high = (x1, e1), (x2, e2)
        if x1 > x2:
            low, high = high, low
        return (low[0] - low[1], y1 - half, high[0] + high[1], y1 + half)
    raise Unparsed(f"diagonal wire from ({x1} {y1}) to ({x2} {y2})")


def wire_width(item, net, design, defaults):
    _, layer, taper, taper_rule, _, _ = item
    if taper_rule:
        return design["rules"].get(taper_rule, {}).get(layer, {}).get("WIDTH", defaults[layer])
    if not taper and net["rule"]:
        return design["rules"].get(net["rule"], {}).get(layer, {}).get("WIDTH", defaults[layer])
    return defaults[layer]


def net_shapes(net, design, defaults):
    shapes = []
    for item in net["wires"]:
        if item[0] == "wire":
            shapes.append((item[1], wire_box(item, wire_width(item, net, design, defaults))))
        elif item[0] == "patch":
            shapes.append((item[1], item[2]))
        else:
            _, _, via, orient, x, y = item
            if via not in design["vias"]:
                raise Unparsed(f"via {via} is defined neither in the DEF nor in the LEF")
            for layer, box in design["vias"][via]:
                shapes.append((layer, shift(orient_rect(box, orient, 0, 0), x, y)))
    return shapes


def via_layers(design, via):
    return [layer for layer, _ in design["vias"].get(via, [])]


def instance_pin_shapes(design, lef, instance, pin):
    master, place = design["components"].get(instance, (None, None))
    macro = lef["macros"].get(master)
    if not macro or place is None or pin not in macro["pins"]:
        return []
    dbu = design["dbu"]
    width, height = (round(v * dbu) for v in macro["size"])
    origin_x, origin_y = (round(v * dbu) for v in macro["origin"])
    x, y, orient = place
    shapes = []
    for layer, box in macro["pins"][pin]["shapes"]:
        box = shift(tuple(round(v * dbu) for v in box), origin_x, origin_y)
        shapes.append((layer, shift(orient_rect(box, orient, width, height), x, y)))
    return shapes


def pin_direction(design, lef, instance, pin):
    master = design["components"].get(instance, (None, None))[0]
    macro = lef["macros"].get(master)
    if macro is None or pin not in macro["pins"]:
        return None
    return macro["pins"][pin]["direction"]


def unescape(name):
    return name.replace("\\", "")
