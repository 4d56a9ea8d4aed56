#!/usr/bin/env python3
"""Write a scan shift bench for the top module of a stitched netlist."""

import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.M | re.S)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")
NAME = re.compile(r"[A-Za-z_][\w$]*")
CONSTANT = re.compile(r"(\d*)'[sS]?[bBdDhHoO]")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "reg", "module", "endmodule"}

BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"INV")
MUX = re.compile(r"AOI22x")
MUX_PAIRS = {"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1"}


class NetlistError(Exception):
    pass


# Reading
def identifier(token):
    # An escaped name equals the plain one where that is legal.
    if token.startswith("\\") and NAME.fullmatch(token[1:]):
        return token[1:]
    return token


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise NetlistError(f"statement without ';': {' '.join(statement[:6])}")


def read_range(tokens, position):
    """[msb:lsb] at position, as the list of indices from left to right."""
    try:
        msb, colon, lsb, close = tokens[position + 1:position + 5]
        assert colon == ":" and close == "]"
        msb, lsb = int(msb), int(lsb)
    except (ValueError, AssertionError):
        raise NetlistError(f"unreadable range {' '.join(tokens[position:position + 5])}")
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step)), position + 5


def expression_bits(tokens, buses, constants):
    """Net names of an expression, from its most significant bit down."""
    bits = []
    position = 0

    def term(position):
        token = tokens[position]
        if token == "{":
            parts = []
            position += 1
            while tokens[position] != "}":
                part, position = term(position)
                parts += part
                if tokens[position] == ",":
                    position += 1
            return parts, position + 1
        constant = CONSTANT.match(token)
        if constant:
            width = int(constant.group(1) or 32)
            constants[0] += 1
            return [f"'const{constants[0]}_{bit}" for bit in range(width)], position + 1
        name = identifier(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            if tokens[position + 2] == ":":
                indices, position = read_range(tokens, position)
                return [f"{name}[{index}]" for index in indices], position
            if tokens[position + 2] != "]":
                raise NetlistError(f"unreadable select of {name}")
            return [f"{name}[{int(tokens[position + 1])}]"], position + 3
        if name in buses:
            return [f"{name}[{index}]" for index in buses[name]], position
        return [name], position

    try:
        while position < len(tokens):
            part, position = term(position)
            bits += part
    except (IndexError, ValueError):
        raise NetlistError(f"unreadable expression {' '.join(tokens[:8])}")
    return bits


# .PIN(expression) connections of one instance
def read_pins(tokens, buses, constants, where):
    pins = {}
    position = 0
    try:
        while position < len(tokens):
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise NetlistError(f"{where} connects by position")
            end = position + 2
            depth = 0
            while True:
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                if depth == 0:
                    break
                end += 1
            pins[tokens[position + 1]] = expression_bits(tokens[position + 3:end], buses, constants)
            position = end + 1
    except IndexError:
        raise NetlistError(f"{where}: unreadable connections")
    return pins


def read_module(name, body):
    ports = {}
    buses = {}
    statements = []
    for statement in split_statements(TOKEN.findall(COMMENT.sub(" ", body))):
        if statement[0] in ("input", "output", "inout", "wire"):
            position = 1
            if statement[position:position + 1] == ["wire"]:
                position += 1
            indices = None
            if statement[position:position + 1] == ["["]:
                indices, position = read_range(statement, position)
            for item in statement[position:]:
                if item == ",":
                    continue
                item = identifier(item)
                if indices is not None:
                    buses[item] = indices
                if statement[0] != "wire":
                    ports[item] = (statement[0], len(indices) if indices else 1)
        else:
            statements.append(statement)

    assigns = []
    instances = []
    constants = [0]
    for statement in statements:
        if statement[0] == "assign":
            if "=" not in statement:
                raise NetlistError(f"{name}: unreadable assign {' '.join(statement[:6])}")
            middle = statement.index("=")
            left = expression_bits(statement[1:middle], buses, constants)
            right = expression_bits(statement[middle + 1:], buses, constants)
            if len(left) != len(right):
                raise NetlistError(f"{name}: assign of {len(right)} bits to {len(left)}")
            assigns += zip(left, right)
            continue
        if statement[0] in KEYWORDS or len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            raise NetlistError(f"{name}: unreadable statement {' '.join(statement[:6])}")
        cell, label = statement[0], identifier(statement[1])
        instances.append((cell, label, read_pins(statement[3:-1], buses, constants, f"{name}: {label}")))
    cells = {}
    for cell, label, pins in instances:
        cells.setdefault(cell, []).append(label)
    return {"ports": ports, "buses": buses, "cells": cells, "instances": instances, "assigns": assigns}


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as netlist:
            text = netlist.read()
        for match in MODULE.finditer(text):
            try:
                modules[match.group(1)] = read_module(match.group(1), match.group(3))
            except NetlistError as error:
                raise SystemExit(f"scan_bench: {path}: {error}")
    return modules


def count(modules, name, pattern, memo, keep=lambda module, label: True):
    """Cells matching pattern below module name, through its submodules."""
    if name in memo:
        return memo[name]
    total = 0
    for cell, labels in modules[name]["cells"].items():
        if cell in modules:
            total += len(labels) * count(modules, cell, pattern, memo, keep)
        elif pattern.match(cell):
            total += sum(1 for label in labels if keep(name, label))
    memo[name] = total
    return total


# Connections of one module, with the nets that assign joins made one
class Connections:
    def __init__(self, modules, module):
        self.parent = {}
        for left, right in module["assigns"]:
            if not left.startswith("'") and not right.startswith("'") and self.find(left) != self.find(right):
                self.parent[self.find(left)] = self.find(right)
        self.pin_net = {}
        self.terms = {}
        for cell, label, pins in module["instances"]:
            for pin, bits in pins.items():
                if cell in modules:
                    names = self.bits(modules[cell], pin)
                elif len(bits) > 1:
                    names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                else:
                    names = [pin]
                if bits and len(bits) != len(names):
                    raise SystemExit(f"scan_bench: {label} connects {len(bits)} bits to {cell} {pin}")
                for name, bit in zip(names, bits):
                    net = self.find(bit)
                    self.pin_net[(label, name)] = net
                    self.terms.setdefault(net, []).append((label, cell, name))
        self.port_bits = {}
        for port, (direction, width) in module["ports"].items():
            for bit in self.bits(module, port):
                self.port_bits.setdefault(self.find(bit), []).append((bit, direction))

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    @staticmethod
    def bits(module, port):
        if port in module["buses"]:
            return [f"{port}[{index}]" for index in module["buses"][port]]
        return [port]

    # Bit k of a port, counted from its least significant end
    @staticmethod
    def chain_bits(module, port):
        return list(reversed(Connections.bits(module, port)))

    def loaded(self, label, pin):
        net = self.pin_net.get((label, pin))
        if net is None:
            return False
        return any(term[:1] != (label,) for term in self.terms.get(net, [])) or net in self.port_bits


# Chains
# A chain element is a scan flop reached at SI, a used spare flop reached at
# D through its AOI22 scan multiplexer, or the scan input of a block. The
# walk between elements goes through buffers and inverters and counts the
# inversions, so each chain's polarity is known before the run.
class Tracer:
    def __init__(self, modules, options):
        self.modules = modules
        self.options = options
        self.scan_cell = re.compile(options.scan_cell)
        self.plain_cell = re.compile(options.plain_cell)
        self.spare = re.compile(options.spare)
        self.connections = {}
        self.chains = {}

    def of(self, name):
        if name not in self.connections:
            self.connections[name] = Connections(self.modules, self.modules[name])
        return self.connections[name]

    # Polarity of scan_en on a net, through buffers and inverters back to
    # the port: 0 true, 1 inverted, None where the net is not scan_en.
    def enable_polarity(self, name, net):
        connections = self.of(name)
        inversions = 0
        for _ in range(256):
            if any(bit == self.options.enable for bit, direction in connections.port_bits.get(net, [])):
                return inversions % 2
            drivers = [(label, cell) for label, cell, pin in connections.terms.get(net, [])
                       if pin == "Y" and (BUFFER.match(cell) or INVERTER.match(cell))]
            if len(drivers) != 1:
                return None
            label, cell = drivers[0]
            inversions += 1 if INVERTER.match(cell) else 0
            net = connections.pin_net.get((label, "A"))
            if net is None:
                return None
        return None

    # The multiplexer passes pin in shift mode when its partner carries
    # scan_en and the other pair is held off by the inverted scan_en.
    def mux_data_pin(self, name, label, pin):
        connections = self.of(name)
        partner = connections.pin_net.get((label, MUX_PAIRS[pin]))
        others = [connections.pin_net.get((label, other)) for other in MUX_PAIRS if other[0] != pin[0]]
        if partner is None or self.enable_polarity(name, partner) != 0:
            return False
        return any(other is not None and self.enable_polarity(name, other) == 1 for other in others)

    def reach(self, name, start):
        connections = self.of(name)
        found = []
        queue = [(start, 0, False)]
        seen = set()
        while queue:
            net, inverted, muxed = queue.pop(0)
            if (net, muxed) in seen:
                continue
            seen.add((net, muxed))
            if not muxed:
                for bit, direction in connections.port_bits.get(net, []):
                    if direction == "output" and re.fullmatch(rf"{re.escape(self.options.scan_out)}(\[\d+\])?", bit):
                        found.append(("port", bit, inverted))
            for label, cell, pin in connections.terms.get(net, []):
                if cell in self.modules:
                    if not muxed and re.fullmatch(rf"{re.escape(self.options.scan_in)}(\[\d+\])?", pin):
                        found.append(("block", (label, cell, pin), inverted))
                elif self.scan_cell.match(cell):
                    if pin == "SI" and not muxed:
                        found.append(("flop", label, inverted))
                elif self.plain_cell.match(cell):
                    if pin == "D" and muxed:
                        found.append(("spare", label, inverted))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    output = connections.pin_net.get((label, "Y"))
                    if output is not None:
                        queue.append((output, inverted ^ (1 if INVERTER.match(cell) else 0), muxed))
                elif MUX.match(cell) and pin in MUX_PAIRS and not muxed and self.mux_data_pin(name, label, pin):
                    output = connections.pin_net.get((label, "Y"))
                    if output is not None:
                        queue.append((output, inverted ^ 1, True))
        return found

    # One chain of module name from its scan input bit
    def chain(self, name, start):
        if (name, start) in self.chains:
            return self.chains[(name, start)]
        connections = self.of(name)
        result = {"length": 0, "inversions": 0, "spares": [], "end": None, "problem": None}
        self.chains[(name, start)] = result
        net = connections.find(start)
        while True:
            if net is None:
                result["problem"] = f"breaks after {result['length']} flops"
                return result
            reached = self.reach(name, net)
            elements = [item for item in reached if item[0] != "port"]
            ports = [item for item in reached if item[0] == "port"]
            if len(elements) > 1:
                result["problem"] = f"forks after {result['length']} flops"
                return result
            if not elements:
                if len(ports) == 1:
                    result["end"] = ports[0][1]
                    result["inversions"] += ports[0][2]
                else:
                    result["problem"] = f"ends after {result['length']} flops on no scan output"
                return result
            kind, element, inverted = elements[0]
            result["inversions"] += inverted
            if kind == "block":
                label, cell, pin = element
                inner = self.chain(cell, pin)
                if inner["problem"]:
                    result["problem"] = f"{inner['problem']} inside {label}, after {result['length']} flops"
                    return result
                result["length"] += inner["length"]
                result["inversions"] += inner["inversions"]
                result["spares"] += [f"{label}/{spare}" for spare in inner["spares"]]
                net = connections.pin_net.get((label, inner["end"]))
                continue
            # SDFH inverts from SI to QN. The spare flop captures the
            # multiplexer's inverted output and gives QN, so its link,
            # counted from the walk, already holds both inversions.
            result["length"] += 1
            result["inversions"] += 1
            if kind == "spare":
                result["spares"].append(element)
            if result["length"] > 100000:
                result["problem"] = "loops"
                return result
            net = connections.pin_net.get((element, "QN"))

    # Spare flops: free while D is on the island's tie-low and QN is open
    def spare_flops(self, name):
        connections = self.of(name)
        free = []
        used = []
        for cell, labels in self.modules[name]["cells"].items():
            if cell in self.modules or not self.plain_cell.match(cell):
                continue
            for label in labels:
                if not self.spare.match(label):
                    continue
                island = re.match(r"\\?(spare_i\d+)_", label)
                tie = connections.pin_net.get((f"{island.group(1)}_tielo_1", "L")) if island else None
                data = connections.pin_net.get((label, "D"))
                if tie is not None and data == tie and not connections.loaded(label, "QN"):
                    free.append(label)
                else:
                    used.append(label)
        return free, used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-cell", default=r"SDF", help="pattern of scan flop cell names")
    parser.add_argument("--plain-cell", default=r"DFF|DHL|DLL", help="pattern of flops and latches without scan")
    parser.add_argument("--spare", default=r"\\?spare_",
                        help="pattern of spare flop names; a free one stays off the chains, a used one is on one")
    parser.add_argument("--block", action="append", default=[],
                        help="INSTANCE:FIRST, an instance whose scan pins carry chains FIRST on")
    parser.add_argument("--limit", type=int, default=2000)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    modules = read_modules(options.netlists)
    if options.top not in modules:
        raise SystemExit(f"scan_bench: no module {options.top}")
    top = modules[options.top]
    ports = top["ports"]
    for name in (options.clock, options.enable, options.scan_in, options.scan_out):
        if name not in ports:
            raise SystemExit(f"scan_bench: {options.top} has no port {name}")
    chains = ports[options.scan_in][1]
    if ports[options.scan_out][1] != chains:
        raise SystemExit("scan_bench: scan_in and scan_out differ in width")

    # Flops by kind. A spare flop whose D is still on its island's tie-low
    # and whose QN is open is free and stays off the chains. Any other spare
    # flop takes part in the logic, so it must be on a chain.
    tracer = Tracer(modules, options)
    plain_cell = re.compile(options.plain_cell)
    spare = re.compile(options.spare)
    free = {}
    used = {}
    hierarchy = set()
    stack = [options.top]
    while stack:
        name = stack.pop()
        if name in hierarchy:
            continue
        hierarchy.add(name)
        free[name], used[name] = tracer.spare_flops(name)
        stack += [cell for cell in modules[name]["cells"] if cell in modules]
    scan = count(modules, options.top, re.compile(options.scan_cell), {})
    plain = count(modules, options.top, plain_cell, {}, lambda module, label: not spare.match(label))
    spares_free = count(modules, options.top, plain_cell, {}, lambda module, label: label in free[module])
    spares_used = count(modules, options.top, plain_cell, {}, lambda module, label: label in used[module])
    if plain:
        raise SystemExit(f"scan_bench: {plain} flops or latches of {options.top} have no scan input")
    flops = scan + spares_used

    # Chains from the netlist. A fault here goes into the bench, which
    # still runs and measures every chain.
    faults = []
    inverting = []
    for chain, bit in enumerate(Connections.chain_bits(top, options.scan_in)):
        traced = tracer.chain(options.top, bit)
        want = Connections.chain_bits(top, options.scan_out)[chain]
        if traced["problem"]:
            faults.append(f"chain {chain} {traced['problem']}")
        elif traced["end"] != want:
            faults.append(f"chain {chain} ends on {traced['end']}, not {want}")
        inverting.append(traced["inversions"] % 2)
        print(f"scan_bench: chain {chain}, {traced['length']} flops traced, "
              f"{len(traced['spares'])} used spare flops, {'inverting' if inverting[-1] else 'not inverting'}",
              file=sys.stderr)
    for name in sorted(hierarchy):
        if not used[name]:
            continue
        on_chains = set()
        if options.scan_in in modules[name]["ports"]:
            for bit in Connections.bits(modules[name], options.scan_in):
                on_chains.update(tracer.chain(name, bit)["spares"])
        for label in sorted(set(used[name]) - on_chains):
            faults.append(f"used spare flop {label} of {name} is on no chain")
    for fault in faults:
        print(f"scan_bench: {fault}", file=sys.stderr)

    lines = [
        "`timescale 1ps/1ps",
        f"// Scan shift bench for {options.top}, generated from its netlist",
        "",
        "module scan_shift_tb;",
        "",
        f"  logic {options.clock};",
        f"  logic {options.enable};",
        f"  logic [{chains - 1}:0] {options.scan_in};",
        f"  wire  [{chains - 1}:0] {options.scan_out};",
    ]
    connections = []
    for name, (direction, width) in ports.items():
        if name in (options.clock, options.enable, options.scan_in, options.scan_out):
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}({width}'d0)")
        else:
            connections.append(f"    .{name}()")
    polarity = "".join(str(bit) for bit in reversed(inverting))
    lines += [
        "",
        "  // Every other input is held at 0.",
        f"  {options.top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        f"  scan_shift_checker #(.CHAINS({chains}), .LIMIT({options.limit}), .FLOPS({flops}),",
        f"                       .INVERTING({chains}'b{polarity})) shifter (",
        f"    .clk({options.clock}),",
        f"    .scan_en({options.enable}),",
        f"    .scan_in({options.scan_in}),",
        f"    .scan_out({options.scan_out})",
        "  );",
    ]

    if faults:
        lines += ["", "  // Chain faults found in the netlist", "  initial begin"]
        lines += ["    shifter.fail(\"{}\");".format(fault.replace("\\", "\\\\").replace('"', '\\"')) for fault in faults]
        lines.append("  end")

    if options.block:
        lines += ["", "  // Chains of each block at their place in the top's numbering",
                  f"  bit [{len(options.block) - 1}:0] misplaced = '0;", "",
                  "  always @(shifter.sample) begin"]
        for number, block in enumerate(options.block):
            instance, first = block.split(":")
            first = int(first)
            cell = next((cell for cell, labels in top["cells"].items() if instance in labels), None)
            if cell is None or cell not in modules:
                raise SystemExit(f"scan_bench: no block instance {instance} in {options.top}")
            width = modules[cell]["ports"][options.scan_in][1]
            last = first + width - 1
            lines += [
                f"    if (!misplaced[{number}] && (dut.{instance}.{options.scan_in} !== "
                f"{options.scan_in}[{last}:{first}]",
                f"        || dut.{instance}.{options.scan_out} !== {options.scan_out}[{last}:{first}])) begin",
                f"      misplaced[{number}] = 1'b1;",
                f"      shifter.fail(\"{instance} scan pins are not chains {first} to {last}\");",
                "    end",
            ]
        lines.append("  end")
    lines += ["", "endmodule", ""]

    with open(options.output, "w") as out:
        out.write("\n".join(lines))
    print(f"scan_bench: {options.top}, {chains} chains, {scan} scan flops, {spares_used} used spare flops, "
          f"{spares_free} spare flops left out (off the chains by design, D tied low)", file=sys.stderr)


if __name__ == "__main__":
    main()
