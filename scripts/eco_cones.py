#!/usr/bin/env python3
"""Writes the logic that a functional change touches as an ECO patch.

Both netlists come from the same synthesis, so registers, memories and ports
keep their names. The registers whose next state the change alters are named
in a list that goes with the RTL patch. The patch holds the new netlist's
fan-in cone of each of their inputs, to be copied into the frozen layout,
with every start point named by the pin or port that drives it. Where a net
of the new cone has the function of a net of the old layout, which the
equivalence checker proves on the two cones, the copy stops there and takes
the old net, so unchanged logic is not copied.

Random simulation then compares every other end point (a register or
clock-gate input, a macro input, an output port) in both netlists on the same
values at the start points, and the script fails on any that differs, since
the list would then be short. Random values rarely meet the narrow decodes
of a configuration access, so this finds a short list but does not prove the
list complete: the equivalence check of the final netlist does that.
"""

import argparse
import gzip
import hashlib
import os
import random
import re
import subprocess
from concurrent.futures import ThreadPoolExecutor
import sys

WIDTH = 512
MASK = (1 << WIDTH) - 1


# Liberty: pin directions and the functions of combinational cells
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = re.compile(r'[{}]').search(text, position)
                depth += 1 if brace.group() == '{' else -1
                position = brace.end()
            body = text[start:position]
            pins = {}
            sequential = bool(re.search(r'\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[\(:]', body))
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_start = pin.end()
                level = 1
                cursor = pin_start
                while level:
                    brace = re.compile(r'[{}]').search(body, cursor)
                    level += 1 if brace.group() == '{' else -1
                    cursor = brace.end()
                pin_body = body[pin_start:cursor]
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                # Memory buses: the direction is enough, every bit a pin.
                chunk = body[bus.end():bus.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)', chunk)
                pins['bus:' + bus.group(1)] = (direction.group(1) if direction else None, None)
            cells.setdefault(name, (sequential, pins))
    return cells


def parse_function(expression):
    """Liberty function to a tree of ('var', pin), ('const', 0|1), ('not', a) and binary nodes."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ('|', '+'):
            take()
            node = ('or', node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == '^':
            take()
            node = ('xor', node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() is not None and peek() not in ('|', '+', '^', ')'):
            if peek() in ('&', '*'):
                take()
            node = ('and', node, parse_unary())
        return node

    def parse_unary():
        if peek() == '!':
            take()
            node = ('not', parse_unary())
        else:
            token = take()
            if token == '(':
                node = parse_or()
                if take() != ')':
                    raise ValueError(expression)
            elif token in ('0', '1'):
                node = ('const', int(token))
            else:
                node = ('var', token)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f'unparsed Liberty function: {expression}')
    return tree


def python_text(node):
    kind = node[0]
    if kind == 'var':
        return f'v[{node[1]!r}]'
    if kind == 'const':
        return 'MASK' if node[1] else '0'
    if kind == 'not':
        return f'(MASK ^ {python_text(node[1])})'
    operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
    return f'({python_text(node[1])} {operator} {python_text(node[2])})'


class Function:
    def __init__(self, expression):
        self.tree = parse_function(expression)
        self.code = compile(python_text(self.tree), expression, 'eval')


# Verilog netlist, as written by synthesis or by the layout
TOKEN = re.compile(r'\\\S+\s|\w+(?:\[\d+\])?|\d+\'[bh][0-9a-fA-FxXzZ_]+|[{}(),.;:=\[\]]')


def register_key(name):
    """Instance name without the cell-kind suffix that synthesis appends to a register."""
    return re.sub(r'\$_[A-Z0-9_]*$', '', name)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def read_netlist(path, module):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    start = re.search(r'\bmodule\s+' + re.escape(module) + r'\b', text)
    if not start:
        sys.exit(f'eco_cones: module {module} not in {path}')
    end = text.index('endmodule', start.end())
    body = text[start.end():end]
    widths = {}
    ports = {'input': [], 'output': []}
    instances = []
    assigns = []
    for statement in re.split(r';', body)[1:]:
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r'^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$', statement, re.S)
        if declaration:
            kind, _, msb, lsb, names = declaration.groups()
            for name in re.split(r'\s*,\s*', names.strip()):
                name = clean(name)
                if not name:
                    continue
                bits = [f'{name}[{i}]' for i in range(int(msb), int(lsb) - 1, -1)] if msb else [name]
                widths[name] = bits
                if kind in ports:
                    ports[kind].extend(bits)
            continue
        if statement.startswith('assign'):
            left, right = statement[6:].split('=', 1)
            assigns.append((left.strip(), right.strip()))
            continue
        instance = re.match(r'^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$', statement, re.S)
        if not instance:
            sys.exit(f'eco_cones: unparsed statement in {path}: {statement[:120]}')
        master, name, connections = instance.groups()
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', connections):
            pins[pin.group(1)] = pin.group(2).strip()
        instances.append((master, clean(name), pins))
    return widths, ports, instances, assigns


def expand(expression, widths):
    """Bits of a connection, MSB first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith('{'):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(expand(part, widths))
        return bits
    constant = re.match(r"^(\d+)'([bh])([0-9a-fA-F_]+)$", expression)
    if constant:
        size = int(constant.group(1))
        value = int(constant.group(3).replace('_', ''), 2 if constant.group(2) == 'b' else 16)
        return [f"1'b{(value >> i) & 1}" for i in range(size - 1, -1, -1)]
    select = re.match(r'^(\\\S+\s|[\w$.]+)\s*\[(\d+)\]$', expression)
    if select:
        return [f'{clean(select.group(1))}[{select.group(2)}]']
    part = re.match(r'^(\\\S+\s|[\w$.]+)\s*\[(\d+):(\d+)\]$', expression)
    if part:
        base = clean(part.group(1))
        msb, lsb = int(part.group(2)), int(part.group(3))
        step = -1 if msb >= lsb else 1
        return [f'{base}[{i}]' for i in range(msb, lsb + step, step)]
    name = clean(expression)
    return widths.get(name, [name])


def split_top(text):
    parts, depth, current = [], 0, ''
    for char in text:
        if char == ',' and depth == 0:
            parts.append(current)
            current = ''
            continue
        depth += char in '{('
        depth -= char in '})'
        current += char
    if current.strip():
        parts.append(current)
    return parts


class Design:
    """Gates, start points and end points of one netlist, bit by bit."""

    def __init__(self, path, module, cells, blocks):
        widths, ports, instances, assigns = read_netlist(path, module)
        self.widths = widths
        self.drivers = {}      # net -> (instance, output pin) or ('alias', net)
        self.gates = {}        # instance -> (master, {pin: net}, {output pin: function})
        self.ends = {}         # end point name -> net
        self.starts = {}       # net -> start point name
        self.loads = {}
        self.masters = {}
        for port in ports['input']:
            self.starts[port] = 'port:' + port
        for value in '01':
            self.starts[f"1'b{value}"] = 'const:' + value
        aliases = {}
        for left, right in assigns:
            for target, source in zip(expand(left, widths), expand(right, widths)):
                aliases[target] = source
        self.actual = {}
        for master, name, pins in instances:
            self.masters[name] = master
            key = register_key(name)
            self.actual[key] = name
            if re.match(r'(TAPCELL|FILLER|DECAP)', master):
                # Physical cells with no function
                continue
            if master in blocks or master not in cells:
                if master not in blocks:
                    sys.exit(f'eco_cones: no Liberty or block for {master} ({name})')
                directions = blocks[master]
                for pin, expression in pins.items():
                    bits = expand(expression, widths)
                    names = [pin] if len(bits) == 1 and pin in directions else \
                        [f'{pin}[{i}]' for i in range(len(bits) - 1, -1, -1)]
                    direction = directions.get(pin) or directions.get('bus:' + pin)
                    for bit_name, net in zip(names, bits):
                        if direction == 'output':
                            self.starts[net] = f'pin:{key}/{bit_name}'
                        elif direction == 'input' and pin not in ('clk', 'CLK'):
                            self.ends[f'{key}/{bit_name}'] = net
                continue
            sequential, library_pins = cells[master]
            connections = {pin: expand(expression, widths)[0] for pin, expression in pins.items()
                           if expand(expression, widths)}
            outputs = [pin for pin in connections if library_pins.get(pin, (None,))[0] == 'output']
            if sequential:
                for pin, net in connections.items():
                    direction = library_pins.get(pin, (None,))[0]
                    if direction == 'output':
                        self.starts[net] = f'pin:{key}/{pin}'
                    elif direction == 'input' and pin not in ('CLK', 'clk'):
                        self.ends[f'{key}/{pin}'] = net
                continue
            if not outputs:
                # An output left open, such as a spare or a dead buffer
                continue
            functions = {}
            for output in outputs:
                function = library_pins[output][1]
                if function is None:
                    sys.exit(f'eco_cones: {master}/{output} has no function')
                functions[output] = Function(function)
                self.drivers[connections[output]] = (name, output)
            self.gates[name] = (master, connections, functions)
            for pin, net in connections.items():
                if pin not in functions:
                    self.loads.setdefault(net, []).append(name)
        for port in ports['output']:
            self.ends['port:' + port] = aliases.get(port, port)
        for target, source in aliases.items():
            if target not in ports['output']:
                self.drivers.setdefault(target, ('alias', source))

    def value(self, net, values, seeds):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in self.starts:
                values[current] = seeds(self.starts[current])
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                sys.exit(f'eco_cones: net {current} has no driver')
            if driver[0] == 'alias':
                source = driver[1]
                if source in values:
                    values[current] = values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            instance, output = driver
            master, connections, functions = self.gates[instance]
            missing = [n for p, n in connections.items() if p not in functions and n not in values]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: values[n] for p, n in connections.items() if p not in functions}
            values[current] = eval(functions[output].code, {'MASK': MASK, 'v': scope}) & MASK
            stack.pop()
        return values[net]

    def cone(self, net, gates, leaves):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in self.starts:
                leaves.add(current)
                continue
            driver = self.drivers.get(current)
            if driver is None:
                sys.exit(f'eco_cones: net {current} has no driver')
            if driver[0] == 'alias':
                stack.append(driver[1])
                continue
            instance = driver[0]
            if instance in gates:
                continue
            gates.add(instance)
            master, connections, functions = self.gates[instance]
            stack.extend(n for p, n in connections.items() if p not in functions)


def cone_order(design, root):
    """Gates of ROOT's cone in an order that drives before it reads, and its start points."""
    order, starts, seen, stack = [], set(), set(), [(root, False)]
    while stack:
        net, expanded = stack.pop()
        if expanded:
            order.append(net)
            continue
        if net in seen:
            continue
        seen.add(net)
        if net in design.starts:
            starts.add(net)
            continue
        driver = design.drivers.get(net)
        if driver is None:
            raise KeyError(net)
        stack.append((net, True))
        if driver[0] == 'alias':
            stack.append((driver[1], False))
            continue
        master, connections, functions = design.gates[driver[0]]
        stack.extend((n, False) for p, n in connections.items() if p not in functions)
    return order, starts


def verilog_cone(design, root, order, inputs):
    """One module 'cone' with an input for each start point and the output y."""
    names = {}
    used = set(order)

    def name(net):
        if net in design.starts:
            point = design.starts[net]
            if point.startswith('const:'):
                return "1'b" + point[-1]
            return inputs[point]
        driver = design.drivers[net]
        if driver[0] == 'alias':
            return name(driver[1])
        return names.setdefault(net, f'w{len(names)}')
    lines, gates = [], set()
    for net in order:
        driver = design.drivers[net]
        if driver[0] == 'alias' or driver[0] in gates:
            continue
        gates.add(driver[0])
        master, connections, functions = design.gates[driver[0]]
        pins = ', '.join(f'.{p}({name(n)})' for p, n in sorted(connections.items())
                         if p not in functions or n in used)
        lines.append(f'  {master} g{len(gates)} ({pins});')
    ports = sorted(inputs.values(), key=lambda text: int(text[1:]))
    text = f'module cone({", ".join(ports + ["y"])});\n'
    text += ''.join(f'  input {port};\n' for port in ports) + '  output y;\n'
    wires = sorted(set(names.values()), key=lambda text: int(text[1:]))
    if wires:
        text += f'  wire {", ".join(wires)};\n'
    text += '\n'.join(lines) + f'\n  assign y = {name(root)};\nendmodule\n'
    return text


def proved_equal(new, new_net, old, old_net, folder, prover):
    """True when the equivalence checker shows that the two nets have the same function."""
    try:
        new_order, new_starts = cone_order(new, new_net)
        old_order, old_starts = cone_order(old, old_net)
    except KeyError:
        return False
    points = sorted({new.starts[n] for n in new_starts} | {old.starts[n] for n in old_starts})
    inputs = {point: f's{index}' for index, point in enumerate(p for p in points if not p.startswith('const:'))}
    os.makedirs(os.path.join(folder, 'in'), exist_ok=True)
    with open(os.path.join(folder, 'in', 'old.v'), 'w') as handle:
        handle.write(verilog_cone(old, old_net, old_order, inputs))
    with open(os.path.join(folder, 'in', 'new.v'), 'w') as handle:
        handle.write(verilog_cone(new, new_net, new_order, inputs))
    result = subprocess.run(f'{prover} {folder}', shell=True)
    return result.returncode == 0


def seed_values(name):
    if name.startswith('const:'):
        return MASK if name.endswith('1') else 0
    digest = hashlib.sha256(name.encode()).digest()
    return random.Random(digest).getrandbits(WIDTH)


def tcl_list(items):
    return '{' + ' '.join(tcl_word(i) for i in items) + '}'


def tcl_word(text):
    text = str(text)
    if re.fullmatch(r'[\w.:/$\[\]\-]+', text) and '[' not in text:
        return text
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--old', required=True, help='netlist of the frozen release')
    parser.add_argument('--new', required=True, help='netlist of the changed RTL')
    parser.add_argument('--top', required=True)
    parser.add_argument('--liberty', action='append', default=[])
    parser.add_argument('--block', action='append', default=[],
                        help='MASTER=LIBERTY of a macro or hardened block, for its pin directions')
    parser.add_argument('--changes', required=True,
                        help='file of register names, * as wildcard, whose next state the change alters')
    parser.add_argument('--inserted', action='append', default=[],
                        help='output port that layout rewires (scan), not compared')
    parser.add_argument('--prover', required=True,
                        help='command that proves two cones equal: PROVER FOLDER, with FOLDER/in/old.v and new.v')
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--prefix', default='eco')
    parser.add_argument('--tcl', required=True, help='patch to write, sourced by the ECO stage')
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    blocks = {}
    for entry in arguments.block:
        master, path = entry.split('=', 1)
        library = read_liberty([path])
        if master not in library:
            sys.exit(f'eco_cones: {path} has no cell {master}')
        blocks[master] = {pin: direction for pin, (direction, _) in library[master][1].items()}

    old = Design(arguments.old, arguments.top, cells, blocks)
    new = Design(arguments.new, arguments.top, cells, blocks)

    # The same start points, or the change needs new registers
    old_points = set(old.starts.values())
    new_points = set(new.starts.values())
    added = sorted(new_points - old_points)
    if added:
        sys.exit(f'eco_cones: the new netlist has start points that the old lacks: {added[:10]}')
    missing = sorted(set(new.ends) - set(old.ends))
    if missing:
        sys.exit(f'eco_cones: end points of the new netlist are not in the old one: {missing[:10]}')

    patterns = []
    with open(arguments.changes) as handle:
        for line in handle:
            line = line.split('#', 1)[0].strip()
            if line:
                patterns.append(re.compile(re.escape(line).replace(r'\*', '.*')))
    def listed(end):
        return any(p.fullmatch(end.rsplit('/', 1)[0]) for p in patterns)
    changed = [end for end in sorted(new.ends) if listed(end)]
    for pattern in patterns:
        if not any(pattern.fullmatch(end.rsplit('/', 1)[0]) for end in changed):
            sys.exit(f'eco_cones: {pattern.pattern} names no register')
    if any(end.startswith('port:') for end in changed):
        sys.exit(f'eco_cones: an output port changed, which the ECO stage does not patch: {changed}')

    old_values, new_values = {}, {}
    unlisted, seen = [], 0
    inserted = {'port:' + bit for port in arguments.inserted for bit in new.widths.get(port, [port])}
    for end in sorted(set(new.ends) - inserted):
        differs = old.value(old.ends[end], old_values, seed_values) != new.value(new.ends[end], new_values, seed_values)
        if differs and end not in changed:
            unlisted.append(end)
        seen += differs and end in changed
    if unlisted:
        sys.exit(f'eco_cones: {len(unlisted)} end points differ but are not listed: {unlisted[:10]}')

    # Cones of the changed ends, cut where a net of the old layout is proved
    # to carry the same function, so that unchanged logic is not copied.
    # Nets that are nearly constant on random values are the decodes of the
    # change and are copied without a try.
    old_signatures = {}
    for net in list(old.drivers) + list(old.starts):
        value = old.value(net, old_values, seed_values)
        old_signatures.setdefault(value, []).append(net)
    def balanced(value):
        ones = bin(value).count('1')
        return WIDTH // 50 <= ones <= WIDTH - WIDTH // 50

    # The candidates of a net are the old nets of its value with the fewest
    # cells behind them, since several nets can agree on random values. An
    # input port is a candidate too, so that new logic reads the port's
    # buffered copy and adds no load to the port itself.
    sizes = {}
    def cone_size(net):
        if net not in sizes:
            try:
                sizes[net] = len(cone_order(old, net)[0])
            except KeyError:
                sizes[net] = float('inf')
        return sizes[net]
    roots = {new.ends[end] for end in changed}
    candidates = {}
    for root in roots:
        order, starts = cone_order(new, root)
        ports = [net for net in starts if new.starts[net].startswith('port:')]
        for net in order + ports:
            if net in roots or net in candidates:
                continue
            value = new.value(net, new_values, seed_values)
            if not balanced(value) or value not in old_signatures:
                continue
            olds = [n for n in old_signatures[value]
                    if not old.starts.get(n, '').startswith('port:') and (net not in new.starts or n not in old.starts)]
            olds.sort(key=cone_size)
            if olds:
                candidates[net] = olds[:2]
    work = os.path.join(os.path.dirname(os.path.abspath(arguments.tcl)), 'proofs')
    pairs = [(net, old_net) for net, olds in sorted(candidates.items()) for old_net in olds]
    def prove(item):
        index, (net, old_net) = item
        return proved_equal(new, net, old, old_net, os.path.join(work, str(index)), arguments.prover)
    with ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(prove, enumerate(pairs)))
    proven = {}
    for (net, old_net), equal in zip(pairs, results):
        if equal and net not in proven:
            proven[net] = old_net
    proofs, refuted = len(pairs), results.count(False)

    gates, leaves, cuts = set(), set(), {}
    stack = list(roots)
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        if net in proven:
            cuts[net] = proven[net]
            continue
        if net in new.starts:
            leaves.add(net)
            continue
        driver = new.drivers.get(net)
        if driver is None:
            sys.exit(f'eco_cones: net {net} has no driver')
        if driver[0] == 'alias':
            stack.append(driver[1])
            continue
        gates.add(driver[0])
        master, connections, functions = new.gates[driver[0]]
        stack.extend(n for p, n in connections.items() if p not in functions)
    old_gates, old_leaves = set(), set()
    for end in changed:
        old.cone(old.ends[end], old_gates, old_leaves)

    prefix = arguments.prefix
    def old_name(point):
        # A register keeps its name from the old layout, suffix and all.
        kind, _, rest = point.rpartition(':')
        instance, slash, pin = rest.rpartition('/')
        if not slash:
            return point
        instance = old.actual.get(instance, instance)
        return f'{kind}:{instance}/{pin}' if kind else f'{instance}/{pin}'
    def eco_net(net):
        return net if net in leaves or net in cuts else f'{prefix}_{net}'

    with open(arguments.tcl, 'w') as handle:
        handle.write(f'# Generated by scripts/eco_cones.py from {arguments.old} and {arguments.new}\n')
        handle.write('# Start points: a net of the new cone and the pin or port that drives it\n')
        handle.write('set eco_starts {\n')
        for net in sorted(leaves):
            point = old_name(new.starts[net])
            handle.write('    ' + tcl_list([net, point]) + '\n')
        for net in sorted(cuts):
            handle.write('    ' + tcl_list([net, 'net:' + cuts[net]]) + '\n')
        handle.write('}\n')
        handle.write('# New cells: name, master and pin-net pairs\n')
        handle.write('set eco_cells {\n')
        for name in sorted(gates):
            master, connections, _ = new.gates[name]
            pairs = []
            for pin, net in sorted(connections.items()):
                pairs += [pin, eco_net(net)]
            handle.write(f'    {{{tcl_word(prefix + "_" + name)} {master} {tcl_list(pairs)}}}\n')
        handle.write('}\n')
        handle.write('# Changed end points: instance pin and the net that now drives it\n')
        handle.write('set eco_ends {\n')
        for end in changed:
            handle.write('    ' + tcl_list([old_name(end), eco_net(new.ends[end])]) + '\n')
        handle.write('}\n')

    registers = sorted({end.split('/')[0] for end in changed})
    with open(arguments.report, 'w') as handle:
        handle.write(f'eco_cones: {len(changed)} changed end points on {len(registers)} instances, '
                     f'{len(gates)} new cells, {len(leaves)} start points and {len(cuts)} cuts on old nets '
                     f'({proofs - refuted} of {proofs} proofs equal); the old cones hold {len(old_gates)} cells\n')
        handle.write(f'random simulation: {WIDTH} patterns, {len(new.ends)} end points, '
                     f'{seen} of the listed ones seen to differ, no other differs\n')
        for end in changed:
            handle.write(f'changed {end}\n')
    print(open(arguments.report).readline().strip())


if __name__ == '__main__':
    main()
