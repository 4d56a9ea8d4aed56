#!/usr/bin/env python3
"""Write a scan shift bench for the top module of a stitched netlist."""

import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.M | re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"input", "output", "inout", "wire", "assign", "reg", "module", "endmodule"}


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as netlist:
            text = netlist.read()
        for match in MODULE.finditer(text):
            name, body = match.group(1), match.group(3)
            ports = {}
            for port in PORT.finditer(body):
                width = 1
                if port.group(2):
                    width = abs(int(port.group(3)) - int(port.group(4))) + 1
                for item in port.group(5).split(","):
                    ports[item.strip()] = (port.group(1), width)
            cells = {}
            for instance in INSTANCE.finditer(body):
                cell, label = instance.group(1), instance.group(2)
                if cell in KEYWORDS:
                    continue
                cells.setdefault(cell, []).append(label)
            modules[name] = {"ports": ports, "cells": cells}
    return modules


def count(modules, name, pattern, memo, keep=lambda label: True):
    """Cells matching pattern below module name, through its submodules."""
    if name in memo:
        return memo[name]
    total = 0
    for cell, labels in modules[name]["cells"].items():
        if cell in modules:
            total += len(labels) * count(modules, cell, pattern, memo, keep)
        elif pattern.match(cell):
            total += sum(1 for label in labels if keep(label))
    memo[name] = total
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-cell", default=r"SDF", help="pattern of scan flop cell names")
    parser.add_argument("--plain-cell", default=r"DFF|DHL|DLL", help="pattern of flops and latches without scan")
    parser.add_argument("--spare", default=r"\\?spare_", help="pattern of spare flop names, which stay off the chains")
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

    flops = count(modules, options.top, re.compile(options.scan_cell), {})
    # Spare flops have D tied low and are left to the spare check.
    plain_cell = re.compile(options.plain_cell)
    spare = re.compile(options.spare)
    plain = count(modules, options.top, plain_cell, {}, lambda label: not spare.match(label))
    spares = count(modules, options.top, plain_cell, {}, lambda label: bool(spare.match(label)))
    if plain:
        raise SystemExit(f"scan_bench: {plain} flops or latches of {options.top} have no scan input")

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
    lines += [
        "",
        "  // Every other input is held at 0.",
        f"  {options.top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        f"  scan_shift_checker #(.CHAINS({chains}), .LIMIT({options.limit}), .FLOPS({flops})) shifter (",
        f"    .clk({options.clock}),",
        f"    .scan_en({options.enable}),",
        f"    .scan_in({options.scan_in}),",
        f"    .scan_out({options.scan_out})",
        "  );",
    ]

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
    print(f"scan_bench: {options.top}, {chains} chains, {flops} scan flops, "
          f"{spares} spare flops left out (off the chains by design, D tied low)", file=sys.stderr)


if __name__ == "__main__":
    main()
