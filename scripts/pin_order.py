"""Pin order of every side of the slice and the top, and every pin shape of both, from their finished DEFs."""

import argparse
import csv
import os
import re
import sys

SIDES = ("north", "east", "south", "west")

# Bits of one lane, by the last part of the port name. Everything else
# carries one bit a lane, or has no lanes at all.
LANE_WIDTH = {"data": 32, "sid": 7}
UNLANED = ("pos_in", "pos_out", "creq_in", "creq_out", "crsp_in", "crsp_out", "cfg_in", "cfg_out")


class PinError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", default="ssm_slice", help="the slice's name in its build")
    parser.add_argument("--top", default="icefall_ssm", help="the top's name in its build")
    parser.add_argument("--slice-def", required=True, help="finished DEF of the slice")
    parser.add_argument("--slice-lef", required=True, help="hand-off LEF of the slice")
    parser.add_argument("--top-def", required=True, help="finished DEF of the top")
    parser.add_argument("--top-lef", help="hand-off LEF of the top, held to its DEF as the slice's is")
    parser.add_argument("--out", required=True, help="folder for the pin order files")
    parser.add_argument("--kept", metavar="FOLDER", help="tables of an earlier release that every table must equal")
    parser.add_argument("--release", default="1.1", help="name of that release in the verdict")
    parser.add_argument("--edge-order", metavar="FOLDER",
                        help="tables of a release whose order of pins along every edge the tables must keep")
    parser.add_argument("--edge-release", default="1.4", help="name of that release in the verdict")
    parser.add_argument("--edge-names", default="ssm_slice,icefall_ssm",
                        help="the slice's and the top's names in those tables")
    return parser.parse_args()


# Bus and lane
def bus_of(name):
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*?)(?:\[(\d+)\])?", name)
    if not match:
        raise PinError(f"pin {name}: not a port name")
    signal, bit = match.group(1), match.group(2)
    bit = int(bit) if bit is not None else None
    if signal in ("clk", "rst_n", "scan_en"):
        return signal, signal, bit, ""
    if signal in ("scan_in", "scan_out"):
        return signal, signal, bit, bit
    if signal == "slice_id":
        return signal, signal, bit, ""
    for prefix in UNLANED:
        if signal.startswith(prefix + "_"):
            return prefix, signal, bit, ""
    match = re.fullmatch(r"(cli_in|cli_out|sub_in|sub_out|cli|odu)_(\w+)", signal)
    if not match:
        raise PinError(f"pin {name}: no bus of the interface has this name")
    prefix, field = match.groups()
    if bit is None and prefix != "odu":
        raise PinError(f"pin {name}: a lane signal without an index")
    if field == "ready":
        return prefix + "_ready", signal, bit, bit
    if prefix == "odu":
        # ODU4 bytes go by byte, justification flags by slice
        if field == "data":
            return prefix, signal, bit, bit // 8
        if field == "just":
            return prefix, signal, bit, bit
        return prefix, signal, bit, ""
    return prefix, signal, bit, bit // LANE_WIDTH.get(field, 1)


# DEF
def read_def(path, block):
    """Die, pins and placements of the hardened block, in microns."""
    units = None
    die = None
    pins = []
    blocks = []
    statement = []
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = [number / units for number in numbers[:4]]
                elif words[0] in ("PINS", "COMPONENTS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "PINS":
                    break
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "PINS":
                pins.append(def_pin(statement, units))
            elif len(statement) > 2 and statement[2] == block:
                blocks.append(def_block(statement, units))
            statement = []
    if units is None or die is None:
        raise PinError(f"{path}: no UNITS or DIEAREA")
    if not pins:
        raise PinError(f"{path}: no PINS section")
    design = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                design = line.split()[1]
                break
    return design, die, pins, blocks


def def_pin(words, units):
    pin = {"name": words[1], "direction": "", "layer": "", "special": "SPECIAL" in words}
    for index, word in enumerate(words):
        if word == "DIRECTION":
            pin["direction"] = words[index + 1].lower()
        elif word == "USE" and words[index + 1] in ("POWER", "GROUND"):
            pin["special"] = True
    layer = words.index("LAYER") if "LAYER" in words else None
    placed = [i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
    if layer is None or not placed:
        raise PinError(f"pin {pin['name']}: no shape or no placement in the DEF")
    pin["layer"] = words[layer + 1]
    shape = words[layer + 2:layer + 14]
    if shape and shape[0] == "MASK":
        shape = shape[2:]
    numbers = [int(word) for word in shape if re.fullmatch(r"-?\d+", word)][:4]
    at = placed[0]
    x, y = int(words[at + 2]), int(words[at + 3])
    orient = words[at + 5]
    low_x, low_y, high_x, high_y = numbers
    centre_x, centre_y = rotate((low_x + high_x) / 2, (low_y + high_y) / 2, orient)
    pin["x"] = (x + centre_x) / units
    pin["y"] = (y + centre_y) / units
    pin["position"], pin["shapes"] = def_shapes(words, units)
    return pin


def def_shapes(words, units):
    """Position of a DEF pin and every shape of its ports, as a layer and corners, in microns"""
    position = None
    shapes = []
    pending = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "LAYER":
            layer = words[index + 1]
            index += 2
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            corners = words[index:index + 8]
            if len(corners) < 8 or [corners[i] for i in (0, 3, 4, 7)] != ["(", ")", "(", ")"]:
                raise PinError(f"pin {words[1]}: a shape on {layer} that is not a rectangle")
            pending.append((layer, [int(corners[i]) for i in (1, 2, 5, 6)]))
            index += 8
            continue
        if word in ("POLYGON", "VIA"):
            raise PinError(f"pin {words[1]}: a {word.lower()} in its ports, which the shape table does not take")
        if word in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            if position is None:
                position = (x / units, y / units)
            for layer, (low_x, low_y, high_x, high_y) in pending:
                first = rotate(low_x, low_y, orient)
                second = rotate(high_x, high_y, orient)
                shapes.append((layer, (x + min(first[0], second[0])) / units, (y + min(first[1], second[1])) / units,
                               (x + max(first[0], second[0])) / units, (y + max(first[1], second[1])) / units))
            pending = []
            index += 6
            continue
        index += 1
    if pending or position is None:
        raise PinError(f"pin {words[1]}: a shape with no placement in the DEF")
    return position, shapes


def def_block(words, units):
    at = [i for i, word in enumerate(words) if word in ("PLACED", "FIXED")][0]
    return {"name": words[1], "x": int(words[at + 2]) / units, "y": int(words[at + 3]) / units,
            "orient": words[at + 5]}


def rotate(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
            "W": (-y, x), "E": (y, -x), "FW": (y, x), "FE": (-y, -x)}[orient]


# LEF
def read_lef(path, macro):
    """Size, pin centres and pin shapes of one macro of a LEF, in microns."""
    size = None
    pins = {}
    shapes = {}
    current = None
    layer = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
                continue
            if not inside:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                current = words[1]
            elif words[0] == "LAYER" and current:
                layer = words[1]
            elif words[0] == "RECT" and current:
                low_x, low_y, high_x, high_y = [float(word) for word in words[-4:]]
                if current not in pins:
                    pins[current] = {"layer": layer, "x": (low_x + high_x) / 2, "y": (low_y + high_y) / 2}
                shapes.setdefault(current, []).append((layer, low_x, low_y, high_x, high_y))
            elif words[0] in ("POLYGON", "VIA") and current:
                raise PinError(f"{path}: pin {current} has a {words[0].lower()}, which the shape table does not take")
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
    if size is None or not pins:
        raise PinError(f"{path}: no macro {macro} with pins")
    for name, pin in pins.items():
        pin["shapes"] = shapes[name]
    return size, pins


# Abstract
def absolute_shapes(shapes, origin_x=0.0, origin_y=0.0):
    return sorted((layer, round(low_x - origin_x, 3), round(low_y - origin_y, 3), round(high_x - origin_x, 3),
                   round(high_y - origin_y, 3)) for layer, low_x, low_y, high_x, high_y in shapes)


def check_abstract(path, macro, level, die, pins):
    """The abstract must put every pin, and every shape of it, where the layout has it."""
    width, height = die[2] - die[0], die[3] - die[1]
    size, lef_pins = read_lef(path, macro)
    if abs(size[0] - width) > 0.001 or abs(size[1] - height) > 0.001:
        raise PinError(f"the LEF gives the {level} {size[0]} x {size[1]} um, the DEF {width} x {height}")
    moved = []
    for pin in pins:
        lef = lef_pins.get(pin["name"])
        if lef is None:
            moved.append(pin["name"])
        elif not pin["special"] and (lef["layer"] != pin["layer"] or abs(lef["x"] - pin["x"] + die[0]) > 0.001
                                     or abs(lef["y"] - pin["y"] + die[1]) > 0.001):
            moved.append(pin["name"])
        elif absolute_shapes(lef["shapes"]) != absolute_shapes(pin["shapes"], die[0], die[1]):
            moved.append(pin["name"])
    extra = sorted(set(lef_pins) - {pin["name"] for pin in pins})
    faults = []
    if moved:
        faults.append(f"disagree on {len(moved)} pins ({', '.join(moved[:5])})")
    if extra:
        faults.append(f"differ by {len(extra)} pins that only the LEF has ({', '.join(extra[:5])})")
    if faults:
        raise PinError(f"the LEF and the DEF of the {level} {' and '.join(faults)}")


# Shapes
def name_order(name):
    match = re.fullmatch(r"(.*?)(?:\[(\d+)\])?", name)
    return match.group(1), -1 if match.group(2) is None else int(match.group(2))


def micron(value):
    text = f"{value:.3f}"
    return "0.000" if text == "-0.000" else text


def shape_rows(pins, die):
    """Every shape of every pin, supplies too, with its size and its offset from the pin's position"""
    rows = []
    for pin in sorted(pins, key=lambda pin: name_order(pin["name"])):
        x, y = pin["position"]
        for index, (layer, low_x, low_y, high_x, high_y) in enumerate(absolute_shapes(pin["shapes"]), 1):
            rows.append({"pin": pin["name"], "direction": pin["direction"], "x_um": micron(x - die[0]),
                         "y_um": micron(y - die[1]), "shape": index, "layer": layer,
                         "width_um": micron(high_x - low_x), "height_um": micron(high_y - low_y),
                         "x_offset_um": micron((low_x + high_x) / 2 - x),
                         "y_offset_um": micron((low_y + high_y) / 2 - y)})
    return rows


SHAPE_FIELDS = ["pin", "direction", "x_um", "y_um", "shape", "layer", "width_um", "height_um", "x_offset_um",
                "y_offset_um"]


def write_shapes(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=SHAPE_FIELDS)
        writer.writeheader()
        writer.writerows(rows)


# Sides
# A pin further than this from every edge is on no side.
EDGE_TOLERANCE_UM = 1.0


def side_of(name, x, y, width, height):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    side = min(distances, key=distances.get)
    if distances[side] > EDGE_TOLERANCE_UM:
        raise PinError(f"pin {name} at ({x:.3f}, {y:.3f}) um is {distances[side]:.3f} um from the nearest edge")
    return side


def offset_on(side, x, y):
    """Offset along a side, from its west end on north and south and from its south end on east and west"""
    return x if side in ("north", "south") else y


def order_rows(pins, width, height, mirror_x=False):
    rows = []
    for pin in pins:
        x, y = pin["x"], pin["y"]
        if mirror_x:
            y = height - y
        side = side_of(pin["name"], x, y, width, height)
        bus, signal, bit, lane = bus_of(pin["name"])
        rows.append({"side": side, "offset_um": round(offset_on(side, x, y), 3), "pin": pin["name"],
                     "direction": pin["direction"], "layer": pin["layer"], "bus": bus, "signal": signal,
                     "bit": "" if bit is None else bit, "lane": lane})
    rows.sort(key=lambda row: (SIDES.index(row["side"]), row["offset_um"], row["pin"]))
    position = {}
    for row in rows:
        position[row["side"]] = position.get(row["side"], 0) + 1
        row["order"] = position[row["side"]]
    return rows


def write_rows(path, rows):
    fields = ["side", "order", "pin", "direction", "layer", "offset_um", "bus", "signal", "bit", "lane"]
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        for row in rows:
            writer.writerow({field: row[field] for field in fields})


# What a lane is called in the outline, where it is not a lane
LANE_WORD = {"scan_in/scan_out": "chain", "odu_data": "byte", "odu_just": "slice", "cli": "client"}


def lane_range(family, lanes):
    word = LANE_WORD.get(family, "lane")
    lanes = [lane for lane in lanes if lane != ""]
    if not lanes:
        return ""
    if len(lanes) == 1:
        return f" {word} {lanes[0]}"
    steps = {b - a for a, b in zip(lanes, lanes[1:])}
    if steps in ({1}, {-1}):
        return f" {word}s {lanes[0]} to {lanes[-1]}"
    return f" {word}s " + ", ".join(str(lane) for lane in lanes)


def family_of(row):
    if row["bus"] in ("scan_in", "scan_out"):
        return "scan_in/scan_out"
    if row["bus"] == "odu":
        return row["signal"]
    return row["bus"].removesuffix("_ready")


def outline(title, rows):
    """Buses along each side in order, lanes and readies folded in"""
    lines = [title]
    for side in SIDES:
        groups = []
        for row in (row for row in rows if row["side"] == side):
            family = family_of(row)
            if not groups or groups[-1]["family"] != family:
                groups.append({"family": family, "lanes": [], "count": 0, "first": row["offset_um"],
                               "buses": [], "layers": set()})
            group = groups[-1]
            group["count"] += 1
            group["last"] = row["offset_um"]
            group["layers"].add(row["layer"])
            if row["lane"] != "" and row["lane"] not in group["lanes"]:
                group["lanes"].append(row["lane"])
            if row["bus"] not in group["buses"]:
                group["buses"].append(row["bus"])
        parts = []
        for group in groups:
            buses = ""
            if len(group["buses"]) > 1:
                buses = f", {' and '.join(group['buses'])}"
            pins = "1 pin" if group["count"] == 1 else f"{group['count']} pins"
            parts.append(f"{group['family']}{lane_range(group['family'], group['lanes'])} ({pins}{buses}, "
                         f"{group['first']:.1f} to {group['last']:.1f} um, {'/'.join(sorted(group['layers']))})")
        lines.append(f"  {side}: " + ("; ".join(parts) if parts else "no pins"))
    return lines


def summary(title, rows):
    """Runs of one bus and lane along each side, in order"""
    lines = [title]
    for side in SIDES:
        runs = []
        for row in (row for row in rows if row["side"] == side):
            key = (row["bus"], row["lane"])
            if runs and runs[-1]["key"] == key:
                runs[-1]["count"] += 1
                runs[-1]["last"] = row["offset_um"]
                runs[-1]["layers"].add(row["layer"])
            else:
                runs.append({"key": key, "count": 1, "first": row["offset_um"], "last": row["offset_um"],
                             "layers": {row["layer"]}})
        if not runs:
            lines.append(f"  {side}: no pins")
            continue
        lines.append(f"  {side}: {sum(run['count'] for run in runs)} pins")
        for run in runs:
            bus, lane = run["key"]
            name = bus if lane == "" else f"{bus} lane {lane}"
            lines.append(f"    {run['first']:8.3f} to {run['last']:8.3f} um  {name}, {run['count']} pins on "
                         f"{'/'.join(sorted(run['layers']))}")
    return lines


# Tables kept from a release
def table_rows(path):
    """Rows of a table by pin or instance, with their order, or numbered lines where it has neither"""
    with open(path, newline="") as handle:
        lines = handle.read().splitlines()
    if path.endswith(".csv"):
        rows = list(csv.DictReader(lines))
        key = next((field for field in ("pin", "instance") if rows and field in rows[0]), None)
        if key:
            grouped = {}
            for row in rows:
                grouped.setdefault(row[key], []).append(row)
            return grouped
    return {f"line {number}": [line] for number, line in enumerate(lines, 1)}


def row_change(before, after):
    """What differs between the rows of one pin, and whether it is its order alone"""
    if before is None:
        return 0, "not in the release"
    if after is None:
        return 0, "lost"
    if len(before) != len(after):
        return 0, f"{len(before)} rows, now {len(after)}"
    if isinstance(before[0], str):
        return 0, f"'{before[0].strip()}' -> '{after[0].strip()}'"
    changes = {}
    for old, new in zip(before, after):
        for field, value in old.items():
            if value != new.get(field):
                changes.setdefault(field, (value, new.get(field)))
    rank = 1 if set(changes) == {"order"} else 0
    return rank, ", ".join(f"{field} {old} -> {new}" for field, (old, new) in list(changes.items())[:3])


def compare_kept(reference, out, release):
    """Every table of the release must be written again byte for byte."""
    names = sorted(name for name in os.listdir(reference) if name != "README.rst")
    if not names:
        raise OSError(f"{reference} holds no tables of release {release}")
    produced = set(os.listdir(out))
    differing = []
    for name in names + sorted(produced - set(names)):
        if name not in produced:
            differing.append(f"{name} (not written)")
            print(f"pin_orders_kept: {name} is in release {release} and was not written")
            continue
        if name not in names:
            differing.append(f"{name} (not in the release)")
            print(f"pin_orders_kept: {name} has no table of release {release} to compare with")
            continue
        with open(os.path.join(reference, name), "rb") as first, open(os.path.join(out, name), "rb") as second:
            if first.read() == second.read():
                continue
        before, after = table_rows(os.path.join(reference, name)), table_rows(os.path.join(out, name))
        changes = []
        for position, key in enumerate(list(before) + [key for key in after if key not in before]):
            old, new = before.get(key), after.get(key)
            if old != new:
                rank, detail = row_change(old, new)
                changes.append((rank, position, key, detail))
        if not changes:
            changes.append((0, 0, "line endings", "differ"))
        changes.sort()
        for _, _, key, detail in changes[:5]:
            print(f"pin_orders_kept: {name} {key}: {detail}")
        first = [key for _, _, key, _ in changes[:3]]
        more = f" and {len(changes) - 3} more" if len(changes) > 3 else ""
        differing.append(f"{name} ({', '.join(first)}{more})")
    if differing:
        print(f"pin_orders_kept: FAIL, {len(differing)} of {len(names)} tables differ from release {release}: "
              + "; ".join(differing))
        return 1
    print(f"pin_orders_kept: PASS, {len(names)} tables equal to release {release}")
    return 0


# Edge order kept from a release
def edge_sequences(path):
    """Pins of each side in their order along it"""
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or "side" not in rows[0] or "order" not in rows[0]:
        raise csv.Error(f"{path}: not a pin order table")
    sides = {side: [] for side in SIDES}
    for row in sorted(rows, key=lambda row: int(row["order"])):
        sides[row["side"]].append(row["pin"])
    return sides


def compare_edges(reference, out, pairs, release):
    """Every side of every table must hold the release's pins in the release's order."""
    differing = []
    for own, theirs in pairs:
        before = edge_sequences(os.path.join(reference, theirs))
        after = edge_sequences(os.path.join(out, own))
        faults = []
        for side in SIDES:
            old, new = before[side], after[side]
            for index, (was, now) in enumerate(zip(old, new), 1):
                if was != now:
                    faults.append(f"{side} {index}: {now} where {release} has {was}")
                    break
            else:
                if len(old) != len(new):
                    faults.append(f"{side}: {len(new)} pins where {release} has {len(old)}")
        for fault in faults:
            print(f"pin_edge_order: {own} {fault}")
        if faults:
            differing.append(f"{own} ({'; '.join(faults[:2])}{' and more' if len(faults) > 2 else ''})")
    if differing:
        print(f"pin_edge_order: FAIL, {len(differing)} of {len(pairs)} tables differ from release {release} "
              "in the order of pins along an edge: " + "; ".join(differing))
        return 1
    print(f"pin_edge_order: PASS, {len(pairs)} tables keep the order of release {release} along every edge")
    return 0


def main():
    arguments = parse_arguments()
    slice_name, top_name = arguments.slice, arguments.top
    os.makedirs(arguments.out, exist_ok=True)
    report = []
    try:
        design, die, pins, _ = read_def(arguments.slice_def, slice_name)
        if design != slice_name:
            raise PinError(f"{arguments.slice_def}: design {design}, not {slice_name}")
        width, height = die[2] - die[0], die[3] - die[1]
        signals = [pin for pin in pins if not pin["special"]]
        supplies = sorted(pin["name"] for pin in pins if pin["special"])

        check_abstract(arguments.slice_lef, slice_name, "slice", die, pins)
        write_shapes(os.path.join(arguments.out, f"{slice_name}_shapes.csv"), shape_rows(pins, die))

        for pin in signals:
            pin["x"] -= die[0]
            pin["y"] -= die[1]
        laid_out = order_rows(signals, width, height)
        mirrored = order_rows(signals, width, height, mirror_x=True)
        write_rows(os.path.join(arguments.out, f"{slice_name}_R0.csv"), laid_out)
        write_rows(os.path.join(arguments.out, f"{slice_name}_MX.csv"), mirrored)
        straps = f", supplies {', '.join(supplies)} on straps across the area" if supplies else ""
        titles = [f"{slice_name} as laid out and placed R0 ({width:.3f} x {height:.3f} um{straps})",
                  f"{slice_name} placed MX (north and south swapped, east and west counted from the "
                  "north end of the slice as laid out)"]
        brief = outline(titles[0], laid_out) + outline(titles[1], mirrored)
        report += summary(titles[0], laid_out) + summary(titles[1], mirrored)

        # Top
        design, die, pins, blocks = read_def(arguments.top_def, slice_name)
        if design != top_name:
            raise PinError(f"{arguments.top_def}: design {design}, not {top_name}")
        top_width, top_height = die[2] - die[0], die[3] - die[1]
        signals = [pin for pin in pins if not pin["special"]]
        if arguments.top_lef:
            check_abstract(arguments.top_lef, top_name, "top", die, pins)
        write_shapes(os.path.join(arguments.out, f"{top_name}_shapes.csv"), shape_rows(pins, die))
        for pin in signals:
            pin["x"] -= die[0]
            pin["y"] -= die[1]
        top = order_rows(signals, top_width, top_height)
        write_rows(os.path.join(arguments.out, f"{top_name}.csv"), top)
        title = f"{top_name} ({top_width:.3f} x {top_height:.3f} um)"
        brief += outline(title, top)
        report += summary(title, top)

        # Placements of the slice
        if not blocks:
            raise PinError(f"{arguments.top_def}: no {slice_name} placed")
        views = {"N": f"{slice_name}_R0.csv", "FS": f"{slice_name}_MX.csv"}
        with open(os.path.join(arguments.out, "slice_placements.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["instance", "orientation", "x_um", "y_um", "pin_order"])
            report.append("slice placements")
            brief.append("slice placements")
            for block in sorted(blocks, key=lambda block: block["name"]):
                if block["orient"] not in views:
                    raise PinError(f"{block['name']} is placed {block['orient']}, neither R0 nor MX")
                orientation = "R0" if block["orient"] == "N" else "MX"
                writer.writerow([block["name"], orientation, f"{block['x']:.3f}", f"{block['y']:.3f}",
                                 views[block["orient"]]])
                report.append(f"  {block['name']} {orientation} at ({block['x']:.3f}, {block['y']:.3f}) um")
                brief.append(report[-1])
    except (PinError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"pin_order: FAIL {error}")
        if arguments.kept:
            print(f"pin_orders_kept: FAIL, no tables to compare with release {arguments.release}")
        if arguments.edge_order:
            print(f"pin_edge_order: FAIL, no tables to compare with release {arguments.edge_release}")
        return 1

    with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(brief + [""] + report) + "\n")
    print("\n".join(brief))
    print(f"pin_order: PASS, files in {arguments.out}")
    status = 0
    if arguments.edge_order:
        theirs = arguments.edge_names.split(",")
        pairs = [(f"{slice_name}_R0.csv", f"{theirs[0]}_R0.csv"), (f"{slice_name}_MX.csv", f"{theirs[0]}_MX.csv"),
                 (f"{top_name}.csv", f"{theirs[1]}.csv")]
        try:
            status |= compare_edges(arguments.edge_order, arguments.out, pairs, arguments.edge_release)
        except (OSError, csv.Error, KeyError, ValueError, IndexError) as error:
            print(f"pin_edge_order: FAIL, {error}")
            status = 1
    if arguments.kept:
        try:
            status |= compare_kept(arguments.kept, arguments.out, arguments.release)
        except (OSError, csv.Error) as error:
            print(f"pin_orders_kept: FAIL, {error}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
