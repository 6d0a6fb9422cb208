#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
import layout  # noqa: E402

LOWER = {"Metal1", "Metal2", "Metal3"}
SECTION = re.compile(r"^(SPECIALNETS|NETS) (\d+) ;\n(.*?)^END \1\n", re.M | re.S)


def read_lef(paths):
    lef = {"layers": {}, "vias": {}, "macros": {}}
    for path in paths:
        layout.read_lef(path, lef)
    return lef


def split_entries(body):
    # Net entries of a NETS or SPECIALNETS section, each with its text, keyed by the raw name.
    entries = {}
    order = []
    for chunk in re.split(r"(?m)^(?=\s*- )", body):
        if not chunk.strip():
            continue
        name = chunk.split()[1]
        entries[name] = chunk
        order.append(name)
    return order, entries


def entry_parts(text):
    # Connections, attributes other than wiring, and the wiring statements of one NETS entry.
    words = text.replace(";", " ; ").split()
    if words[-1] != ";":
        raise SystemExit(f"net entry without its end: {' '.join(words[:6])}")
    words = words[2:-1]
    connections = []
    index = 0
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        connections.append(tuple(words[index + 1:close]))
        index = close + 1
    attributes, statements = [], []
    while index < len(words):
        if words[index] != "+":
            raise SystemExit(f"unparsed net entry at {' '.join(words[index:index + 6])}")
        end = index + 1
        while end < len(words) and words[end] != "+":
            end += 1
        if words[index + 1] in ("ROUTED", "FIXED", "COVER"):
            statement = []
            for word in words[index + 2:end]:
                if word == "NEW":
                    statements.append(statement)
                    statement = []
                else:
                    statement.append(word)
            statements.append(statement)
        else:
            attributes.append(" ".join(words[index:end]))
        index = end
    return connections, attributes, [s for s in statements if s]


def write_entry(name, connections, attributes, statements):
    head = f"    - {name}" + "".join(f" ( {inst} {pin} )" for inst, pin in connections)
    head += "".join(f" {attribute}" for attribute in attributes)
    if not statements:
        return head + " ;\n"
    lines = [head, "      + ROUTED " + " ".join(statements[0])]
    lines += ["      NEW " + " ".join(statement) for statement in statements[1:]]
    return "\n".join(lines) + " ;\n"


class Geometry:
    def __init__(self, design, lef):
        self.design, self.lef = design, lef
        self.defaults = {name: round(layer["width"] * design["dbu"]) for name, layer in lef["layers"].items()
                         if layer["type"] == "ROUTING" and layer["width"]}

    def statement_shapes(self, statement, rule):
        items = layout.parse_wiring(statement, "statement")
        net = {"wires": items, "rule": rule}
        shapes = []
        for item in items:
            if item[0] == "via" and item[3] != "N":
                raise SystemExit(f"via {item[2]} placed {item[3]}: not taken")
        for item in layout.net_shapes(net, self.design, self.defaults):
            shapes.append(item)
        return items, shapes

    def pin_shapes(self, inst, pin):
        if inst == "PIN":
            return self.design["pins"].get(pin, [])
        return layout.instance_pin_shapes(self.design, self.lef, inst, pin)


def touch(a, b):
    return a[0] == b[0] and a[1][0] <= b[1][2] and b[1][0] <= a[1][2] and a[1][1] <= b[1][3] and b[1][1] <= a[1][3]


def cut_stub(geometry, name, connections, removed, statements, rule):
    # Statements are taken away from the removed pins inward while they are on Metal1 to Metal3, touch no pin that
    # stays and the pins that stay remain joined without them. A stub that climbs to Metal4 stops the cut there, so
    # that layer keeps its shapes; the rest of that stub stays on the net as a dangling end.
    shapes = [geometry.statement_shapes(statement, rule)[1] for statement in statements]
    upper = [any(layer not in LOWER for layer, _ in group) for group in shapes]
    kept_pins = [geometry.pin_shapes(inst, pin) for inst, pin in connections]
    cut_pins = [shape for inst, pin in removed for shape in geometry.pin_shapes(inst, pin)]
    if removed and not cut_pins:
        raise SystemExit(f"{name}: no pin shapes for the cut pins")
    count = len(statements)
    neighbours = [set() for _ in range(count + len(kept_pins))]
    for i in range(count):
        for j in range(i + 1, count):
            if any(touch(a, b) for a in shapes[i] for b in shapes[j]):
                neighbours[i].add(j)
                neighbours[j].add(i)
        for k, pin_shapes in enumerate(kept_pins):
            if any(touch(a, p) for a in shapes[i] for p in pin_shapes):
                neighbours[i].add(count + k)
                neighbours[count + k].add(i)

    def joined(alive):
        if not kept_pins:
            return True
        seen, stack = {count}, [count]
        while stack:
            node = stack.pop()
            for other in neighbours[node]:
                if other not in seen and (other >= count or other in alive):
                    seen.add(other)
                    stack.append(other)
        return all(count + k in seen for k in range(len(kept_pins)))

    alive = set(range(count))
    if not joined(alive):
        raise SystemExit(f"{name}: the pins that stay are not joined by the base's wiring")
    queue = [i for i in alive if any(touch(a, p) for a in shapes[i] for p in cut_pins)]
    while queue:
        i = queue.pop(0)
        if i not in alive or upper[i] or any(neighbours[i] & set(range(count, count + len(kept_pins)))):
            continue
        if not joined(alive - {i}):
            continue
        alive.discard(i)
        queue.extend(j for j in neighbours[i] if j < count and j in alive)
    for i in alive:
        if any(touch(a, p) for a in shapes[i] for p in cut_pins) and not upper[i]:
            raise SystemExit(f"{name}: wiring that stays runs over a cut pin; cut it by hand")
    return [statements[i] for i in sorted(alive)], count - len(alive)


def even_parts(box):
    # The DEF reader refuses a special rectangle whose sides are both odd in database units, so such a patch is
    # written as two overlapping rectangles of one unit less in one direction, which cover it exactly.
    x1, y1, x2, y2 = box
    if (x2 - x1) % 2 == 0 or (y2 - y1) % 2 == 0:
        return [box]
    if y2 - y1 > 1:
        return [(x1, y1, x2, y2 - 1), (x1, y1 + 1, x2, y2)]
    return [(x1, y1, x2 - 1, y2), (x1 + 1, y1, x2, y2)]


def special_statements(geometry, statements, rule):
    # A net's shapes as special wiring: every wire and patch a rectangle, every via a via at its point.
    rects, vias = [], []
    for statement in statements:
        items, _ = geometry.statement_shapes(statement, rule)
        for item in items:
            if item[0] == "via":
                vias.append(f"{item[1]} 0 ( {item[4]} {item[5]} ) {item[2]}")
        wire_net = {"wires": [item for item in items if item[0] != "via"], "rule": rule}
        for layer, box in layout.net_shapes(wire_net, geometry.design, geometry.defaults):
            for part in even_parts(box):
                rects.append(f"+ RECT {layer} ( {part[0]} {part[1]} ) ( {part[2]} {part[3]} )")
    text = ""
    if vias:
        text += "\n      + ROUTED " + "\n      NEW ".join(vias)
    if rects:
        text += "\n      " + "\n      ".join(rects)
    return text


def load(args):
    lef = read_lef(args.lef)
    design = layout.read_def(args.def_path, lef)
    text = open(args.def_path).read()
    edits = json.load(open(args.edits))
    sections = {match.group(1): match for match in SECTION.finditer(text)}
    if "NETS" not in sections or "SPECIALNETS" not in sections:
        raise SystemExit(f"{args.def_path}: no NETS or SPECIALNETS section")
    return lef, design, text, edits, sections


def raw_names(design):
    return {layout.unescape(name): name for name in design["nets"]}, \
        {layout.unescape(name): name for name in design["components"]}


def changed_connections(design, edits):
    # Each touched net's connections after the edits, by raw name.
    nets, insts = raw_names(design)

    def escape(name):
        return insts.get(name, name)
    result = {}
    for net in set(edits["cut_nets"] + edits["tie_nets"] + edits["input_nets"] + edits["new_nets"]):
        raw = nets.get(net, net)
        result[raw] = list(design["nets"][raw]["connections"]) if raw in design["nets"] else []
    removed = {}
    for inst, pin, net in edits["disconnect"]:
        raw = nets[net]
        connection = (escape(inst), pin)
        if connection not in result[raw]:
            raise SystemExit(f"{inst}/{pin} is not on {net}")
        result[raw].remove(connection)
        removed.setdefault(raw, []).append(connection)
    for inst, pin, net in edits["connect"]:
        result[nets.get(net, net)].append((escape(inst), pin))
    return result, removed, nets


def lower_only(geometry, design, raw, entry):
    _, _, statements = entry_parts(entry)
    for statement in statements:
        _, shapes = geometry.statement_shapes(statement, design["nets"][raw]["rule"])
        if any(layer not in LOWER for layer, _ in shapes):
            return False
    return True


def route_set(geometry, design, edits, nets, entries):
    # New nets and existing nets that gain pins are routed whole, so such a net may have no shape on Via3 or above.
    # A used group's tie net is routed whole too where it lies on Metal1 to Metal3: its Metal2 runs over the very
    # pins that the spares now take, and a cut there leaves them hemmed in. Other nets that lose pins are cut.
    routed = {nets.get(net, net) for net in edits["new_nets"] + edits["input_nets"]}
    for raw in sorted(routed & set(entries)):
        if not lower_only(geometry, design, raw, entries[raw]):
            raise SystemExit(f"{layout.unescape(raw)} gains a pin but has wiring on Metal4 or above: "
                             "take another net of equal value for the patch")
    for net in edits["tie_nets"]:
        if lower_only(geometry, design, nets[net], entries[nets[net]]):
            routed.add(nets[net])
    return routed


# SESSION
# Every net that the ECO does not route is held as special wiring of its own name, shapes as written; a net that
# only loses pins is cut at the stub that led to them first.
def session(args):
    lef, design, text, edits, sections = load(args)
    geometry = Geometry(design, lef)
    connections, removed, nets = changed_connections(design, edits)
    order, entries = split_entries(sections["NETS"].group(3))
    routed = route_set(geometry, design, edits, nets, entries)

    held, to_route, cut_report = [], [], []
    for raw in order:
        entry_connections, attributes, statements = entry_parts(entries[raw])
        if raw in routed:
            continue
        rule = design["nets"][raw]["rule"]
        if raw in removed:
            statements, count = cut_stub(geometry, raw, connections[raw], removed[raw], statements, rule)
            entry_connections = connections[raw]
            cut_report.append(f"{layout.unescape(raw)}: {count} statements cut at {len(removed[raw])} pins")
        uses = [a for a in attributes if a.startswith("+ USE")]
        held.append(f"    - {raw}" + "".join(f" ( {i} {p} )" for i, p in entry_connections) + "".join(f" {u}" for u in uses)
                    + special_statements(geometry, statements, rule) + " ;\n")
    for raw in sorted(routed):
        uses = [a for a in entry_parts(entries[raw])[1] if a.startswith("+ USE")] if raw in entries else ["+ USE SIGNAL"]
        to_route.append(f"    - {raw}" + "".join(f" ( {i} {p} )" for i, p in connections[raw]) + "".join(f" {u}" for u in uses)
                        + " ;\n")

    special = sections["SPECIALNETS"]
    special_count = int(special.group(2)) + len(held)
    out = text[:special.start()]
    out += f"SPECIALNETS {special_count} ;\n" + special.group(3) + "".join(held) + "END SPECIALNETS\n"
    out += f"NETS {len(to_route)} ;\n" + "".join(to_route) + "END NETS\n"
    out += text[sections["NETS"].end():]
    open(args.out, "w").write(out)
    with open(args.report, "w") as report:
        report.write(f"held as special wiring {len(held)}\nto route {len(to_route)}\n")
        for raw in sorted(routed):
            report.write(f"  route {layout.unescape(raw)}\n")
        for line in cut_report:
            report.write(f"  cut {line}\n")
    print(open(args.report).read(), end="")


# SPLICE
# The base's DEF with the routed nets' entries from the session, the cut nets' entries as cut, and every other line
# as it was.
def splice(args):
    lef, design, text, edits, sections = load(args)
    geometry = Geometry(design, lef)
    connections, removed, nets = changed_connections(design, edits)
    order, entries = split_entries(sections["NETS"].group(3))
    routed = route_set(geometry, design, edits, nets, entries)
    routed_text = open(args.routed).read()
    routed_match = SECTION.search(routed_text[routed_text.index("\nNETS ") + 1:])
    _, routed_entries = split_entries(routed_match.group(3))
    missing = routed - set(routed_entries)
    if missing:
        raise SystemExit("nets missing from the routed session: " + ", ".join(sorted(missing)))
    for raw in routed:
        entry_connections, _, statements = entry_parts(routed_entries[raw])
        for statement in statements:
            for item in layout.parse_wiring(statement, raw):
                if item[0] == "via" and item[2] not in design["vias"]:
                    raise SystemExit(f"{raw}: via {item[2]} is defined neither in the base's DEF nor in the LEF")
        if set(entry_connections) != set(connections[raw]):
            raise SystemExit(f"{raw}: the routed session's connections differ from the edits")
        if not statements:
            raise SystemExit(f"{raw}: not routed")

    out_entries = []
    for raw in order:
        if raw in routed:
            out_entries.append(routed_entries[raw])
        elif raw in removed:
            _, attributes, statements = entry_parts(entries[raw])
            statements, _ = cut_stub(geometry, raw, connections[raw], removed[raw], statements,
                                     design["nets"][raw]["rule"])
            out_entries.append(write_entry(raw, connections[raw], attributes, statements))
        else:
            out_entries.append(entries[raw])
    for raw in sorted(routed - set(order)):
        out_entries.append(routed_entries[raw])
    nets_match = sections["NETS"]
    out = text[:nets_match.start()] + f"NETS {len(out_entries)} ;\n" + "".join(out_entries) + "END NETS\n"
    out += text[nets_match.end():]
    open(args.out, "w").write(out)
    print(f"splice: {len(routed)} nets routed, {len(removed)} nets cut, {len(out_entries)} nets in {args.out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["session", "splice"])
    parser.add_argument("--def", dest="def_path", required=True, help="the base's final DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--routed", help="the routed session's DEF")
    parser.add_argument("--report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    {"session": session, "splice": splice}[args.step](args)


if __name__ == "__main__":
    main()
