#!/usr/bin/env python3
"""Write Verilog models of the kit cells that netlists use, from the Liberty files."""

import argparse
import gzip
import re
import sys

CELL_NAME = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
GROUP = re.compile(r"^\s*([A-Za-z_]+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*([A-Za-z_]+)\s*:\s*(.*?)\s*;")
WORD = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.M)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def used_cells(netlists, known):
    words = set()
    for path in netlists:
        with open(path) as netlist:
            words.update(WORD.findall(netlist.read()))
    return sorted(words & known)


def cell_names(libraries):
    names = set()
    for path in libraries:
        with open_text(path) as library:
            for line in library:
                match = CELL_NAME.match(line)
                if match:
                    names.add(match.group(1))
    return names


def read_cells(libraries, wanted):
    """Pins, functions and storage of each wanted cell, from its first library."""
    cells = {}
    for path in libraries:
        if not wanted - cells.keys():
            break
        with open_text(path) as library:
            stack = []
            cell = None
            for line in library:
                opened = line.count("{")
                closed = line.count("}")
                group = GROUP.match(line) if opened else None
                if group:
                    kind = group.group(1)
                    args = group.group(2).strip().strip('"')
                    if kind == "cell" and args in wanted and args not in cells:
                        cell = {"name": args, "pins": [], "storage": [], "attributes": {}}
                        cells[args] = cell
                    elif cell is not None and stack[-1][0] == "cell":
                        if kind == "bus":
                            raise SystemExit(f"{cell['name']}: bus pins are not modelled")
                        if kind == "pin":
                            cell["pins"].append({"name": args})
                        elif kind in ("ff", "latch", "statetable"):
                            variables = [name.strip().strip('"') for name in args.split(",")]
                            cell["storage"].append({"kind": kind, "vars": variables})
                    stack.append((kind, args))
                    opened -= 1
                elif cell is not None:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and len(stack) >= 2:
                        name, value = attribute.group(1), attribute.group(2).strip('"')
                        owner, parent = stack[-1][0], stack[-2][0]
                        if owner == "cell":
                            cell["attributes"][name] = value
                        elif owner == "pin" and parent == "cell":
                            cell["pins"][-1][name] = value
                        elif owner in ("ff", "latch", "statetable") and parent == "cell":
                            cell["storage"][-1][name] = value
                stack.extend([("", "")] * opened)
                for _ in range(closed):
                    kind, args = stack.pop()
                    if kind == "cell":
                        cell = None
    return cells


def physical_cells(lefs):
    """Cells of the LEF files whose pins are all supplies (taps, fillers, decaps)."""
    cells = {}
    for path in lefs:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = True
                elif words[0] == "PIN" and name:
                    pin = words[1]
                elif words[0] == "USE" and pin and words[1] not in ("POWER", "GROUND"):
                    cells[name] = False
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return {name for name, supplies_only in cells.items() if supplies_only}


def expression(text, cell):
    """Liberty Boolean expression to Verilog."""
    if "'" in text:
        raise SystemExit(f"{cell}: postfix negation in '{text}' is not modelled")
    text = text.strip()
    if text in ("0", "1"):
        return "1'b" + text
    out = text.replace("!", "~").replace("*", " & ").replace("+", " | ")
    out = re.sub(r"\b1\b", "1'b1", out)
    out = re.sub(r"\b0\b", "1'b0", out)
    return re.sub(r"\s+", " ", out)


def model(cell):
    name = cell["name"]
    pins = [pin for pin in cell["pins"] if pin.get("direction") in ("input", "output", "inout")]
    internal = [pin for pin in cell["pins"] if pin.get("direction") == "internal"]
    lines = [f"module {name} ({', '.join(pin['name'] for pin in pins)});"]
    for pin in pins:
        lines.append(f"  {pin['direction']} {pin['name']};")

    gating = cell["attributes"].get("clock_gating_integrated_cell")
    for storage in cell["storage"]:
        kind = storage["kind"]
        if kind == "statetable":
            if gating != "latch_posedge_precontrol":
                raise SystemExit(f"{name}: statetable without a known clock-gating type")
            clock = next(p["name"] for p in pins if p.get("clock_gate_clock_pin") == "true")
            enables = [p["name"] for p in pins if p.get("clock_gate_enable_pin") == "true"
                       or p.get("clock_gate_test_pin") == "true"]
            node = internal[0]["name"] if internal else storage["vars"][-1]
            lines.append(f"  reg {node};")
            lines.append(f"  always @(*) if (!{clock}) {node} <= {' | '.join(enables)};")
            continue
        first, second = storage["vars"][0], storage["vars"][1]
        lines.append(f"  reg {first};")
        lines.append(f"  wire {second} = ~{first};")
        clear = storage.get("clear")
        preset = storage.get("preset")
        if kind == "ff":
            clocked = storage["clocked_on"].strip()
            if WORD.fullmatch(clocked):
                events = [f"posedge {clocked}"]
            elif clocked.startswith("!") and WORD.fullmatch(clocked[1:]):
                events = [f"negedge {clocked[1:]}"]
            else:
                lines.append(f"  wire {first}_clock = {expression(clocked, name)};")
                events = [f"posedge {first}_clock"]
            body = f"{first} <= {expression(storage['next_state'], name)};"
        else:
            events = []
            body = f"if ({expression(storage['enable'], name)}) {first} <= {expression(storage['data_in'], name)};"
        if clear or preset:
            branches = []
            if clear:
                lines.append(f"  wire {first}_clear = {expression(clear, name)};")
                branches.append(f"if ({first}_clear) {first} <= 1'b0;")
                if kind == "ff":
                    events.append(f"posedge {first}_clear")
            if preset:
                lines.append(f"  wire {first}_preset = {expression(preset, name)};")
                branches.append(f"if ({first}_preset) {first} <= 1'b1;")
                if kind == "ff":
                    events.append(f"posedge {first}_preset")
            body = " else ".join(branches + [body])
        sensitivity = "*" if kind == "latch" else " or ".join(events)
        lines.append(f"  always @({sensitivity}) {body}")

    for pin in pins:
        if pin["direction"] != "output":
            continue
        function = pin.get("function") or pin.get("state_function")
        if function is None:
            raise SystemExit(f"{name}: output {pin['name']} has no function")
        lines.append(f"  assign {pin['name']} = {expression(function, name)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True, help="cell library, in order of preference")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for cells without Liberty")
    parser.add_argument("--skip", action="append", default=[], help="Verilog file whose modules are not generated")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    skipped = set()
    for path in options.skip:
        with open(path) as source:
            skipped.update(MODULE.findall(source.read()))
    for path in options.netlists:
        with open(path) as source:
            skipped.update(MODULE.findall(source.read()))

    known = cell_names(options.liberty)
    wanted = set(used_cells(options.netlists, known)) - skipped
    cells = read_cells(options.liberty, wanted)
    missing = wanted - cells.keys()
    if missing:
        raise SystemExit(f"no Liberty for {sorted(missing)}")
    physical = set(used_cells(options.netlists, physical_cells(options.lef))) - skipped - cells.keys()

    with open(options.output, "w") as out:
        out.write("// Generated from Liberty, one module a cell, no delays\n")
        for name in sorted(cells):
            out.write(model(cells[name]))
        for name in sorted(physical):
            out.write(f"module {name} ();\nendmodule\n")
    print(f"liberty_models: {len(cells)} logic and {len(physical)} physical cells in {options.output}",
          file=sys.stderr)


if __name__ == "__main__":
    main()
