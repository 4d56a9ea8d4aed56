#!/usr/bin/env python3
"""Spare-cell islands of a level's DEF against the placement's plan."""

import argparse
import csv
import os
import re
import sys

SUFFIX = "_ASAP7_75t_L"

# Kind, master and count of every island
CONTENTS = {
    "nand2": ("NAND2x1", 2),
    "nor2": ("NOR2x1", 2),
    "inv": ("INVx1", 2),
    "aoi22": ("AOI22x1", 1),
    "oai22": ("OAI22x1", 1),
    "buf": ("BUFx2", 1),
    "dff": ("DFFHQNx1", 1),
    "tielo": ("TIELOx1", 1),
    "tiehi": ("TIEHIx1", 1),
}
ISLAND_SIZE = sum(count for base, count in CONTENTS.values())

# The flop is not dont_touch, so the flow may size it within its family.
FLOP_MASTER = re.compile(r"DFFHQNx\d+" + re.escape(SUFFIX))
SPARE_NAME = re.compile(r"spare_i(\d{2,})_([a-z0-9]+)_(\d+)")
TREE_BUFFER = re.compile(r"(BUF|HB|CKBUF)")
TREE_INVERTER = re.compile(r"(INV|CKINV)")


class ReadError(Exception):
    pass


# LEF: cell sizes and pin directions
def read_lef(path, macros):
    macro = None
    pin = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = {"size": None, "pins": {}}
                macros[words[1]] = macro
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "PIN" and len(words) > 1 and pin is None:
                pin = [words[1], None, "SIGNAL"]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin[0]:
                    macro["pins"][pin[0]] = (pin[1], pin[2])
                    pin = None
                elif pin is None and words[1] == name:
                    macro = None
            elif pin is not None and words[0] == "DIRECTION" and len(words) > 1:
                pin[1] = words[1]
            elif pin is not None and words[0] == "USE" and len(words) > 1:
                pin[2] = words[1].rstrip(";")
            elif pin is None and words[0] == "SIZE":
                try:
                    macro["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise ReadError(f"{path}:{number}: unreadable SIZE")


# DEF: components and the connections of every net
def read_def(path):
    design = None
    dbu = None
    components = {}
    pins = {}
    nets = {}
    section = None
    declared = {}
    statement = []
    net = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if section is None:
                if text.startswith("DESIGN "):
                    design = text.split()[1]
                elif text.startswith("UNITS DISTANCE MICRONS "):
                    dbu = int(text.split()[3])
                elif text.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                    section = text.split()[0]
                    declared[section] = int(text.split()[1])
                continue
            if text == "END " + section:
                if statement or net is not None:
                    raise ReadError(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue
            if section == "COMPONENTS":
                statement += text.split()
                if statement and statement[-1] == ";":
                    read_component(statement, components, path, number)
                    statement = []
            elif section == "PINS":
                statement += text.split()
                if statement and statement[-1] == ";":
                    read_pin(statement, pins, path, number)
                    statement = []
            else:
                net = read_net_line(text, net, nets, path, number)
    for section, count in (("COMPONENTS", len(components)), ("PINS", len(pins)), ("NETS", len(nets))):
        if section not in declared:
            raise ReadError(f"{path}: no {section} section")
        if declared[section] != count:
            raise ReadError(f"{path}: {section} declares {declared[section]} and holds {count}")
    if design is None or dbu is None:
        raise ReadError(f"{path}: no DESIGN or UNITS line")
    return design, dbu, components, pins, nets


def read_component(words, components, path, number):
    if len(words) < 4 or words[0] != "-":
        raise ReadError(f"{path}:{number}: unreadable component {' '.join(words[:3])}")
    name, master = words[1], words[2]
    place = None
    status = "UNPLACED"
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            try:
                assert words[index + 1] == "(" and words[index + 4] == ")"
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            except (AssertionError, IndexError, ValueError):
                raise ReadError(f"{path}:{number}: unreadable placement of {name}")
            status = word
    if name in components:
        raise ReadError(f"{path}:{number}: component {name} twice")
    components[name] = {"master": master, "status": status, "place": place}


# Port directions, for telling which nets a port drives
def read_pin(words, pins, path, number):
    if len(words) < 2 or words[0] != "-":
        raise ReadError(f"{path}:{number}: unreadable pin {' '.join(words[:3])}")
    direction = None
    for index in range(len(words) - 2):
        if words[index] == "+" and words[index + 1] == "DIRECTION":
            direction = words[index + 2]
    if direction is None:
        raise ReadError(f"{path}:{number}: pin {words[1]} has no DIRECTION")
    if words[1] in pins:
        raise ReadError(f"{path}:{number}: pin {words[1]} twice")
    pins[words[1]] = direction


# A net's statement runs over many lines. Its connections come first, then
# its options and routing, where only USE matters here.
def read_net_line(text, net, nets, path, number):
    words = text.split()
    if net is None:
        if not words:
            return None
        if words[0] != "-" or len(words) < 2:
            raise ReadError(f"{path}:{number}: unreadable net statement")
        net = {"name": words[1], "terms": [], "use": "SIGNAL", "open": True}
        if net["name"] in nets:
            raise ReadError(f"{path}:{number}: net {net['name']} twice")
        words = words[2:]
    elif not net["open"]:
        if "USE" in words:
            read_use(words, net)
        if words and words[-1] == ";":
            nets[net["name"]] = net
            return None
        return net
    index = 0
    while index < len(words):
        word = words[index]
        if word == "(":
            try:
                end = words.index(")", index)
            except ValueError:
                raise ReadError(f"{path}:{number}: connection of {net['name']} runs over a line")
            if end - index < 3:
                raise ReadError(f"{path}:{number}: unreadable connection of {net['name']}")
            net["terms"].append((words[index + 1], words[index + 2]))
            index = end + 1
        elif word == "+":
            net["open"] = False
            read_use(words[index:], net)
            break
        elif word == ";":
            break
        else:
            raise ReadError(f"{path}:{number}: unreadable word {word} in net {net['name']}")
    if words and words[-1] == ";":
        nets[net["name"]] = net
        return None
    return net


def read_use(words, net):
    for index in range(len(words) - 2):
        if words[index] == "+" and words[index + 1] == "USE":
            net["use"] = words[index + 2]


# Plan
PLAN_HEADER = ["island", "x_um", "y_um", "box_x1_um", "box_y1_um", "box_x2_um", "box_y2_um"]


def read_plan(path):
    islands = {}
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0] != PLAN_HEADER:
        raise ReadError(f"{path}: the first line is not {','.join(PLAN_HEADER)}")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(PLAN_HEADER):
            raise ReadError(f"{path}:{number}: {len(row)} fields")
        try:
            island = int(row[0])
            values = [float(value) for value in row[1:]]
        except ValueError:
            raise ReadError(f"{path}:{number}: unreadable number")
        if island in islands:
            raise ReadError(f"{path}:{number}: island {island} twice")
        islands[island] = values
    return islands


# Used-spare list: one instance name a line, then an optional purpose after
# '#'. A line that starts with '#' is a comment.
def read_used(path):
    names = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split("#", 1)[0].split()
            if len(words) != 1:
                raise ReadError(f"{path}:{number}: not one instance name before the purpose")
            names.append(words[0])
    return names


class Layout:
    def __init__(self, dbu, components, pins, nets, macros):
        self.dbu = dbu
        self.components = components
        self.ports = pins
        self.nets = nets
        self.macros = macros
        self.net_of = {}
        for net in nets.values():
            for term in net["terms"]:
                self.net_of[term] = net["name"]

    def pins(self, master, direction, uses):
        return [pin for pin, (way, use) in self.macros[master]["pins"].items() if way == direction and use in uses]

    def direction(self, term):
        component = self.components.get(term[0])
        if component is None or component["master"] not in self.macros:
            return None
        return self.macros[component["master"]]["pins"].get(term[1], (None, None))[0]

    # Drivers of a net: cell outputs and input ports. Terms whose direction
    # no LEF or PINS statement gives are returned apart.
    def drivers(self, net_name):
        known = []
        unknown = []
        for term in self.nets[net_name]["terms"]:
            if term[0] == "PIN":
                way = self.ports.get(term[1])
                driving = way in ("INPUT", "INOUT")
            else:
                way = self.direction(term)
                driving = way in ("OUTPUT", "INOUT")
            if way is None:
                unknown.append(term)
            elif driving:
                known.append(term)
        return known, unknown

    def centre(self, component):
        x, y, orientation = component["place"]
        width, height = self.macros[component["master"]]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / self.dbu + width / 2, y / self.dbu + height / 2

    # From a clock pin's net back to the clock port, through the tree's
    # buffers and inverters. Returns None when it gets there uninverted.
    def clock_fault(self, net_name, port):
        inversions = 0
        seen = set()
        while True:
            if net_name in seen:
                return f"{net_name} is on a loop"
            seen.add(net_name)
            net = self.nets[net_name]
            if ("PIN", port) in net["terms"]:
                return "the tree inverts the clock" if inversions % 2 else None
            if net["use"] != "CLOCK":
                return f"{net_name} is not a clock net"
            drivers = [term for term in net["terms"] if term[0] != "PIN" and self.direction(term) == "OUTPUT"]
            if len(drivers) != 1:
                return f"{net_name} has {len(drivers)} drivers"
            master = self.components[drivers[0][0]]["master"]
            if TREE_INVERTER.match(master):
                inversions += 1
            elif not TREE_BUFFER.match(master):
                return f"{net_name} is driven by {drivers[0][0]} ({master}), not a clock buffer"
            inputs = self.pins(master, "INPUT", ("SIGNAL", "CLOCK"))
            source = self.net_of.get((drivers[0][0], inputs[0])) if len(inputs) == 1 else None
            if source is None:
                return f"{net_name} is driven by {drivers[0][0]}, whose input is on no net"
            net_name = source


def loads_text(loads):
    listed = ", ".join(" ".join(term) for term in loads[:3])
    more = ", ..." if len(loads) > 3 else ""
    plural = "" if len(loads) == 1 else "s"
    return f"{len(loads)} load{plural}", f"({listed}{more})"


# A used gate or flop takes its inputs from driven nets, its island's
# tie-low among them, and drives a load from every output.
def check_used(layout, name, inputs, outputs, tie_net, faults):
    nets = [layout.net_of.get((name, pin)) for pin in inputs]
    loaded = []
    for pin in outputs:
        net = layout.net_of.get((name, pin))
        loaded.append(net is not None and any(term != (name, pin) for term in layout.nets[net]["terms"]))
    if inputs and tie_net is not None and all(net == tie_net for net in nets) and not any(loaded):
        faults.append(f"{name}: listed as used, but still tied low and open")
        return

    for pin, net in zip(inputs, nets):
        if net is None:
            faults.append(f"{name} {pin}: floating")
            continue
        known, unknown = layout.drivers(net)
        if len(known) > 1:
            faults.append(f"{name} {pin}: on net {net}, which has {len(known)} drivers")
        elif not known and unknown:
            masters = sorted({layout.components.get(term[0], {}).get("master", term[0]) for term in unknown})
            faults.append(f"{name} {pin}: on net {net}, whose driver is unknown (no LEF or pin for {', '.join(masters)})")
        elif not known:
            faults.append(f"{name} {pin}: on net {net}, which has no driver")
    for pin, ok in zip(outputs, loaded):
        if not ok:
            faults.append(f"{name} {pin}: listed as used, but drives no load")


def check(layout, plan, islands_wanted, clock_port, used=()):
    faults = []
    counts = {"inputs": 0, "outputs": 0, "flops": 0}
    rows = []
    used = set(used)

    if len(plan) != islands_wanted:
        faults.append(f"plan: {len(plan)} islands, {islands_wanted} expected")
    if sorted(plan) != list(range(1, len(plan) + 1)):
        faults.append(f"plan: islands are not numbered 1 to {len(plan)}")

    # Spare names by island
    members = {}
    spares = sorted(name for name in layout.components if name.startswith("spare_"))
    for name in spares:
        match = SPARE_NAME.fullmatch(name)
        if not match:
            faults.append(f"{name}: not the name of an island's spare")
            continue
        island = int(match.group(1))
        if island not in plan:
            faults.append(f"{name}: island {island} is not in the plan")
            continue
        members.setdefault(island, []).append(name)

    cells = set()
    for island in sorted(plan):
        tag = f"spare_i{island:02d}"
        found = members.get(island, [])
        if len(found) != ISLAND_SIZE:
            faults.append(f"island {island}: {len(found)} cells, {ISLAND_SIZE} expected")
        expected = {}
        for kind, (base, count) in CONTENTS.items():
            for index in range(1, count + 1):
                expected[f"{tag}_{kind}_{index}"] = (kind, base + SUFFIX)
        cells.update(name for name in expected if name in layout.components)
        for name in found:
            if name not in expected:
                faults.append(f"{name}: not a cell of an island")
        for name in expected:
            if name not in layout.components:
                faults.append(f"{name}: missing")

        tie = f"{tag}_tielo_1"
        tie_net = layout.net_of.get((tie, "L"))
        allowed = {(tie, "L")}
        free_inputs = set()
        box = plan[island][2:]
        for name, (kind, master) in expected.items():
            component = layout.components.get(name)
            if component is None:
                continue
            actual = component["master"]
            if actual not in layout.macros or layout.macros[actual]["size"] is None:
                faults.append(f"{name}: master {actual} is in no cell LEF")
                continue
            inputs = layout.pins(actual, "INPUT", ("SIGNAL",))
            allowed.update((name, pin) for pin in inputs)
            if name not in used:
                free_inputs.update((name, pin) for pin in inputs)
            if actual != master and not (kind == "dff" and FLOP_MASTER.fullmatch(actual)):
                faults.append(f"{name}: master {actual}, not {master}")
                continue

            # Place
            if component["place"] is None:
                faults.append(f"{name}: unplaced")
            else:
                x, y = layout.centre(component)
                if not (box[0] - 1e-6 <= x <= box[2] + 1e-6 and box[1] - 1e-6 <= y <= box[3] + 1e-6):
                    faults.append(f"{name}: centre ({x:.3f}, {y:.3f}) um is off the box of island {island}")
                origin = component["place"]
                rows.append([name, actual, f"{origin[0] / layout.dbu:.3f}", f"{origin[1] / layout.dbu:.3f}",
                             origin[2], island])

            outputs = layout.pins(actual, "OUTPUT", ("SIGNAL",))
            if name in used:
                if kind != "tielo":
                    check_used(layout, name, inputs, outputs, tie_net, faults)
            else:
                # Inputs on the island's tie-low
                for pin in inputs:
                    net = layout.net_of.get((name, pin))
                    counts["inputs"] += 1
                    if net is None:
                        faults.append(f"{name} {pin}: floating")
                    elif net != tie_net:
                        faults.append(f"{name} {pin}: on net {net}, not on the tie-low {tie} L")

                # Open outputs, but for the tie-low's own
                for pin in outputs:
                    if kind == "tielo":
                        continue
                    counts["outputs"] += 1
                    net = layout.net_of.get((name, pin))
                    if net is None:
                        continue
                    loads = [term for term in layout.nets[net]["terms"] if term != (name, pin)]
                    if loads:
                        number, listed = loads_text(loads)
                        faults.append(f"{name} {pin}: drives {number} on net {net} {listed}")

            # Flop clock on the level's tree
            clocks = layout.pins(actual, "INPUT", ("CLOCK",))
            if kind == "dff" and len(clocks) != 1:
                faults.append(f"{name}: {len(clocks)} clock pins in the LEF of {actual}")
            for pin in clocks:
                net = layout.net_of.get((name, pin))
                if net is None:
                    faults.append(f"{name} {pin}: floating")
                    continue
                reason = layout.clock_fault(net, clock_port)
                if reason:
                    faults.append(f"{name} {pin}: on net {net}, not on the clock tree of {clock_port} ({reason})")
                else:
                    counts["flops"] += 1

        # A free tie-low reaches only its island's spare inputs. A used one
        # may drive any load, and must drive one besides the free spares.
        terms = layout.nets[tie_net]["terms"] if tie_net is not None else []
        if tie in used:
            if all(term == (tie, "L") or term in free_inputs for term in terms):
                faults.append(f"{tie} L: listed as used, but drives no load besides the free spares of island {island}")
            continue
        for term in terms:
            if term not in allowed:
                faults.append(f"{tie} L: drives {' '.join(term)}, not a spare input of island {island}")

    for name in sorted(used):
        if name not in cells:
            faults.append(f"used list: {name} is not a spare cell of the layout")

    table_rows = sorted(rows, key=lambda row: (row[5], row[0]))
    return faults, counts, spares, table_rows


def lef_paths(options):
    if options.lef:
        return options.lef
    return (os.environ.get("CELL_LEFS", "") + " " + os.environ.get("MACRO_LEFS", "")).split()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the level's DEF")
    parser.add_argument("--plan", required=True, help="spare_plan.csv of the level's placement")
    parser.add_argument("--islands", type=int, required=True, help="number of islands the level must have")
    parser.add_argument("--lef", action="append", default=[],
                        help="cell or macro LEF, repeated (default: CELL_LEFS and MACRO_LEFS)")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--used", help="used-spare list of the change (default: every spare is free)")
    parser.add_argument("--table", help="write the hand-off spare table here when the check passes")
    options = parser.parse_args()

    label = os.path.basename(options.def_path)
    try:
        macros = {}
        paths = lef_paths(options)
        if not paths:
            raise ReadError("no cell LEF given and CELL_LEFS is empty")
        for path in paths:
            read_lef(path, macros)
        design, dbu, components, pins, nets = read_def(options.def_path)
        label = design
        plan = read_plan(options.plan)
        used = read_used(options.used) if options.used else []
    except (OSError, ReadError, ValueError) as error:
        print(f"spare_check: FAIL, {label}: cannot read, {error}")
        return 1

    layout = Layout(dbu, components, pins, nets, macros)
    faults, counts, spares, rows = check(layout, plan, options.islands, options.clock_port, used)
    twice = sorted({name for name in used if used.count(name) > 1})
    faults += [f"used list: {name} more than once" for name in twice]

    if options.table and os.path.exists(options.table):
        os.remove(options.table)
    if faults:
        for fault in faults:
            print(fault)
        plural = "" if len(faults) == 1 else "s"
        print(f"spare_check: FAIL, {design}: {len(plan)} islands, {len(spares)} cells, {len(faults)} fault{plural}")
        return 1

    if options.table:
        try:
            with open(options.table, "w", newline="") as stream:
                writer = csv.writer(stream, lineterminator="\n")
                writer.writerow(["name", "master", "x_um", "y_um", "orientation", "island"])
                writer.writerows(rows)
        except OSError as error:
            print(f"spare_check: FAIL, {design}: cannot write the table, {error}")
            return 1
    listed = f", {len(used)} used as listed in {options.used}" if options.used else ""
    print(f"spare_check: PASS, {design}: {len(plan)} islands, {len(spares)} cells, "
          f"{counts['inputs']} inputs tied low, {counts['outputs']} outputs open, "
          f"{counts['flops']} flops clocked from {options.clock_port}{listed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
