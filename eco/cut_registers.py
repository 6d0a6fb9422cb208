#!/usr/bin/env python3
import argparse
import re
import sys

ESCAPED = r'\\\S+\s'
PLAIN = r'[A-Za-z_][A-Za-z0-9_$]*'
IDENTIFIER = re.compile(r'\s*(' + ESCAPED + '|' + PLAIN + ')')
CONNECTION = re.compile(r'\.(' + PLAIN + r')\s*\(\s*((?:' + ESCAPED + r'|[^()])*?)\s*\)')
SPLITTER = re.compile(r'\\\S+|//[^\n]*|/\*.*?\*/|/\*|;', re.S)
RANGE = re.compile(r'^(.*)\[(\d+):(\d+)\]$')


def fail(message):
    sys.exit(f'cut_registers: {message}')


def expand(names):
    bits = []
    for name in names:
        match = RANGE.match(name)
        if match:
            stem, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            bits += [f'{stem}[{index}]' for index in range(min(high, low), max(high, low) + 1)]
        else:
            bits.append(name)
    return bits


def statements(text):
    parts = []
    start = 0
    for token in SPLITTER.finditer(text):
        if token.group(0) == ';':
            parts.append(text[start:token.end()])
            start = token.end()
        elif token.group(0) == '/*':
            fail('a comment is left open')
    parts.append(text[start:])
    return parts


def strip_comments(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    return re.sub(r'//[^\n]*', ' ', text)


def plain_name(token):
    return token[1:].strip() if token.startswith('\\') else token


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        depth += {'{': 1, '}': -1}.get(text[index], 0)
        if depth == 0:
            return index
    fail('a Liberty group is left open')


def liberty_outputs(paths, cells):
    found = {}
    for path in paths:
        if len(found) == len(cells):
            break
        with open(path) as handle:
            text = handle.read()
        for cell in cells:
            if cell in found:
                continue
            match = re.search(r'\bcell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)\s*\{', text)
            if not match:
                continue
            body = text[match.end():closing(text, match.end() - 1)]
            if not re.search(r'\bff\s*\(', body):
                fail(f'{cell} is no flip-flop in {path}')
            state = re.search(r'\bff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)', body)
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                block = body[pin.end():closing(body, pin.end() - 1)]
                if re.search(r'direction\s*:\s*"?output', block):
                    function = re.search(r'function\s*:\s*"([^"]*)"', block)
                    value = function.group(1).strip() if function else ''
                    if state and value == state.group(1):
                        pins[pin.group(1)] = 'state'
                    elif state and value == state.group(2):
                        pins[pin.group(1)] = 'complement'
                    else:
                        pins[pin.group(1)] = 'other'
            found[cell] = pins
    missing = [cell for cell in cells if cell not in found]
    if missing:
        fail('no Liberty model for ' + ', '.join(missing))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--registers', nargs='*', required=True)
    parser.add_argument('--unpaired-registers', nargs='*', default=[],
                        help='registers that one netlist lacks: cut where present, an unused input where absent')
    parser.add_argument('--outputs', nargs='*', default=[])
    parser.add_argument('--outputs-if-present', nargs='*', default=[])
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    module = re.search(r'\bmodule\s+' + re.escape(args.top) + r'\b', text)
    if not module:
        fail(f'module {args.top} is not in {args.netlist}')
    end = text.find('endmodule', module.start())
    if end < 0 or re.search(r'\bmodule\s', text[module.end():end]):
        fail(f'module {args.top} is not closed')
    parts = statements(text[module.start():end])

    # INSTANCES OF THE NAMED REGISTERS
    wanted = set(expand(args.registers))
    unpaired = set(expand(args.unpaired_registers)) - wanted
    instances = {}
    for number, part in enumerate(parts[1:], 1):
        body = strip_comments(part)
        cell = IDENTIFIER.match(body)
        if not cell or cell.group(1) in ('input', 'output', 'inout', 'wire', 'assign', 'supply0', 'supply1', 'tri'):
            continue
        name = IDENTIFIER.match(body, cell.end())
        if not name:
            continue
        register = plain_name(name.group(1)).split('$')[0]
        if register in wanted or register in unpaired:
            if register in instances:
                fail(f'{register} is found twice in {args.netlist}')
            instances[register] = (number, cell.group(1), body[name.end():])
    missing = sorted(wanted - set(instances))
    if missing:
        fail(f'{len(missing)} named register bits are not in {args.netlist}: ' + ', '.join(missing[:8]))

    # CUTS
    models = liberty_outputs(args.liberty, sorted({cell for _, cell, _ in instances.values()}))
    taken = set(re.findall(r'[A-Za-z_][A-Za-z0-9_$]*', text))
    ports = []
    for register in sorted(unpaired - set(instances)):
        port = 'cut_' + re.sub(r'[^A-Za-z0-9]+', '_', register).strip('_')
        if port in taken:
            fail(f'the name {port} is taken in {args.netlist}')
        ports.append(port)
    for register in sorted(instances):
        number, cell, connections = instances[register]
        port = 'cut_' + re.sub(r'[^A-Za-z0-9]+', '_', register).strip('_')
        if port in taken:
            fail(f'the name {port} is taken in {args.netlist}')
        ports.append(port)
        lines = []
        for pin, net in CONNECTION.findall(connections):
            kind = models[cell].get(pin)
            if kind is None or not net:
                continue
            if kind != 'state':
                fail(f'{register}: output {pin} of {cell} is connected, and only a plain state output is cut')
            lines.append(f'assign {net.strip()} = {port};')
        parts[number] = ''.join('\n  ' + line for line in lines)

    # PORT LIST AND DECLARATIONS
    header = re.match(r'(\s*module\s+\S+\s*\()(.*)(\)\s*;)$', strip_comments(parts[0]), re.S)
    if not header:
        fail('the module header is not a plain port list')
    names = [name.strip() for name in header.group(2).split(',') if name.strip()]
    widths = {}
    for output in args.outputs + args.outputs_if_present:
        match = re.match(r'^([^\[]+)(\[\d+:\d+\])?$', output)
        widths[match.group(1)] = match.group(2)
    dropped = [re.sub(r'\[.*', '', name) for name in args.outputs]
    dropped += [name for name in map(lambda output: re.sub(r'\[.*', '', output), args.outputs_if_present)
                if name in names]
    for name in dropped:
        if name not in names:
            fail(f'{name} is no port of {args.top}')
    kept = [name for name in names if name not in dropped] + ports
    parts[0] = header.group(1) + ', '.join(kept) + header.group(3)
    declarations = {}
    for number, part in enumerate(parts[1:], 1):
        declaration = re.match(r'(output|wire)\s*(\[[^\]]*\])?\s*(.*);$', strip_comments(part).strip(), re.S)
        if declaration:
            declarations[number] = declaration
    wires = {name.strip() for found in declarations.values() if found.group(1) == 'wire'
             for name in found.group(3).split(',')}
    for number, declaration in declarations.items():
        names = [name.strip() for name in declaration.group(3).split(',')]
        if declaration.group(1) != 'output' or not set(names) & set(dropped):
            continue
        width = (declaration.group(2) or '').replace(' ', '')
        for name in set(names) & set(dropped):
            if widths[name] and widths[name] != width:
                fail(f'output {name} is declared {width or "one bit"} wide, not {widths[name]}')
        width = width + ' ' if width else ''
        kept = [name for name in names if name not in dropped]
        added = [name for name in names if name in dropped and name not in wires]
        parts[number] = (f'\n  output {width}{", ".join(kept)};' if kept else '') + \
            (f'\n  wire {width}{", ".join(added)};' if added else '')
    parts[0] += ''.join(f'\n  input {port};' for port in ports)

    with open(args.out, 'w') as handle:
        handle.write(text[:module.start()] + ''.join(parts) + text[end:])
    print(f'{args.netlist}: {len(ports)} register bits cut, outputs left out: {", ".join(dropped) or "none"}')


if __name__ == '__main__':
    main()
