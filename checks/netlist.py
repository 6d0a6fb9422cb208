import re
from collections import defaultdict

COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire|tri|supply0|supply1)\b\s*"
                         r"(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)


class NetlistError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text.split()[0][1:] + text[len(text.split()[0]):].strip()
    return re.sub(r"\s+", "", text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # bit name -> direction
        self.instances = {}      # name -> (cell, {pin: net})
        self.aliases = {}        # net -> net, from assign statements
        self.vectors = {}        # name -> (msb, lsb)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def loads(self):
        table = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                table[self.resolve(net)].append((name, pin))
        return table


def read_netlist(paths):
    modules = {}
    for path in paths:
        text = COMMENTS.sub("", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = parse_module(match.group(1), match.group(3), path)
    for module in modules.values():
        for name, (cell, pins) in module.instances.items():
            child = modules.get(cell)
            bits = {}
            for pin, text in pins.items():
                if child is not None and pin in child.vectors:
                    msb, lsb = child.vectors[pin]
                    order = range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)
                    nets = expand(text, module)
                    if len(nets) != len(order):
                        raise NetlistError(f"{module.name}.{name}.{pin}: {len(nets)} bits for {len(order)}")
                    bits.update({f"{pin}[{index}]": net for index, net in zip(order, nets)})
                else:
                    bits[pin] = net_name(text)
            module.instances[name] = (cell, bits)
    return modules


def expand(text, module):
    # Bits of a connection, most significant first.
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        bits = []
        for item in split_top(text[1:-1]):
            bits += expand(item, module)
        return bits
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", text)
    if constant:
        width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
        value = digits if base == "b" else "".join(f"{int(d, 16):04b}" for d in digits)
        value = value.rjust(width, "0")[-width:]
        return [f"1'b{bit}" for bit in value]
    name = net_name(text)
    part = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if part:
        high, low = int(part.group(2)), int(part.group(3))
        step = -1 if high >= low else 1
        return [f"{part.group(1)}[{index}]" for index in range(high, low + step, step)]
    if name in module.vectors:
        high, low = module.vectors[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def split_top(text):
    items, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            items.append(text[start:index])
            start = index + 1
    items.append(text[start:])
    return [item for item in items if item.strip()]


def parse_module(name, body, path):
    module = Module(name)
    for statement in body.split(";"):
        if not statement.strip():
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            for item in names.split(","):
                item = net_name(item)
                if not item:
                    continue
                if high is not None:
                    module.vectors[item] = (int(high), int(low))
                bits = [item] if high is None else [f"{item}[{i}]" for i in range(int(low), int(high) + 1)] \
                    if int(low) <= int(high) else [f"{item}[{i}]" for i in range(int(high), int(low) + 1)]
                if kind in ("input", "output", "inout"):
                    for bit in bits:
                        module.ports[bit] = kind
            continue
        assign = ASSIGN.match(statement)
        if assign:
            left, right = net_name(assign.group(1)), net_name(assign.group(2))
            if left.startswith("{") or right.startswith("{"):
                raise NetlistError(f"{path}: {name}: concatenation in assign {statement.strip()[:80]}")
            module.aliases[left] = right
            continue
        instance = INSTANCE.match(statement)
        if instance:
            cell, instance_name, body_text = instance.groups()
            pins = {}
            for pin, net in CONNECTION.findall(body_text):
                if net:
                    pins[pin] = net.strip()
            module.instances[net_name(instance_name)] = (cell, pins)
            continue
        raise NetlistError(f"{path}: {name}: unparsed statement {statement.strip()[:80]}")
    return module


def lef_pins(paths):
    # Cell name -> {pin: direction} from LEF files.
    cells, cell, pin = {}, None, None
    for path in paths:
        for line in open(path):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                cell, pin = words[1], None
                cells[cell] = {}
            elif cell and words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif cell and pin and words[0] == "DIRECTION":
                cells[cell][pin] = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] in (pin, cell):
                if words[1] == pin:
                    pin = None
                else:
                    cell = None
    return cells
