"""Checks that a level's abstract obstructs the die, less its keep-out, on every routing layer it uses."""

import argparse
import re
import sys


class CheckError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of the level")
    parser.add_argument("--def", dest="def_file", required=True,
                        help="finished layout, whose die and layer blockages (the keep-out) are taken")
    parser.add_argument("--macro", required=True, help="macro name in the abstract")
    parser.add_argument("--layers", required=True, help="routing layers that must be obstructed, comma-separated")
    return parser.parse_args()


# Layout
def read_layout(path):
    """Die and keep-out of the finished layout, in nm"""
    units = None
    die = None
    keepouts = {}
    in_blockages = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(values) != 4:
                    raise CheckError(f"{path}:{number}: the die is not one rectangle")
                die = values
            elif words[0] == "BLOCKAGES":
                in_blockages = True
            elif in_blockages and words[:2] == ["END", "BLOCKAGES"]:
                in_blockages = False
            elif in_blockages and words[0] == "-":
                match = re.fullmatch(r"- (?:LAYER (\S+)|PLACEMENT) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;",
                                     line.strip())
                if not match:
                    raise CheckError(f"{path}:{number}: blockage not read: {line.strip()}")
                keepouts.setdefault(match.group(1) or "placement", set()).add(tuple(int(value) for value in match.groups()[1:]))
            elif in_blockages:
                raise CheckError(f"{path}:{number}: blockage not read: {line.strip()}")
    if units is None or die is None:
        raise CheckError(f"{path}: no units or no die area")
    scale = 1000 / units
    die = [round(value * scale) for value in die]
    boxes = {box for layer_boxes in keepouts.values() for box in layer_boxes}
    if len(boxes) > 1:
        raise CheckError(f"{path}: the layer blockages are not one keep-out rectangle ({len(boxes)} boxes)")
    keepout = [round(value * scale) for value in boxes.pop()] if boxes else None
    return die, keepout


# Abstract
def nm(text):
    return round(float(text) * 1000)


def read_abstract(path, macro):
    """Size, obstruction boxes by layer and pin boxes of one macro, in nm"""
    size = None
    obstructions = {}
    pins = []
    section = None
    layer = None
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if not inside:
                if words[:2] == ["MACRO", macro]:
                    inside = True
                continue
            if words[:2] == ["END", macro]:
                inside = False
                break
            keyword = words[0]
            if keyword == "SIZE":
                size = (nm(words[1]), nm(words[3]))
            elif keyword == "ORIGIN" and (nm(words[1]) or nm(words[2])):
                raise CheckError(f"{path}:{number}: the origin is not 0 0")
            elif keyword in ("OBS", "PIN"):
                section = keyword
                layer = None
            elif keyword == "END" and section == "OBS":
                section = None
            elif keyword == "END" and section == "PIN" and len(words) > 1 and words[1] != "PORT" and words[1] != ";":
                section = None
            elif keyword == "LAYER" and section:
                layer = words[1]
            elif keyword in ("RECT", "POLYGON") and section:
                values = [nm(word) for word in words[1:] if word not in (";", "MASK") and
                          re.fullmatch(r"-?\d+(\.\d+)?", word)]
                if len(values) < 4 or len(values) % 2 or layer is None:
                    raise CheckError(f"{path}:{number}: shape not read: {line.strip()}")
                xs, ys = values[0::2], values[1::2]
                box = (min(xs), min(ys), max(xs), max(ys))
                if section == "OBS":
                    if keyword == "POLYGON":
                        raise CheckError(f"{path}:{number}: obstruction polygon not read")
                    obstructions.setdefault(layer, []).append(box)
                else:
                    pins.append((layer, box))
    if size is None:
        raise CheckError(f"{path}: no macro {macro} with a size")
    return size, obstructions, pins


# Geometry
def subtract(box, cut):
    """Parts of box outside cut"""
    x1, y1, x2, y2 = box
    cx1, cy1, cx2, cy2 = cut
    if cx1 >= x2 or cx2 <= x1 or cy1 >= y2 or cy2 <= y1:
        return [box]
    parts = []
    if cy1 > y1:
        parts.append((x1, y1, x2, cy1))
    if cy2 < y2:
        parts.append((x1, cy2, x2, y2))
    low, high = max(y1, cy1), min(y2, cy2)
    if cx1 > x1:
        parts.append((x1, low, cx1, high))
    if cx2 < x2:
        parts.append((cx2, low, x2, high))
    return parts


def uncovered(region, boxes):
    left = list(region)
    for cut in sorted(boxes, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]), reverse=True):
        left = [part for piece in left for part in subtract(piece, cut)]
        if not left:
            break
    return left


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def main():
    arguments = parse_arguments()
    try:
        die, keepout = read_layout(arguments.def_file)
        size, obstructions, pins = read_abstract(arguments.lef, arguments.macro)
        if (die[2] - die[0], die[3] - die[1]) != size:
            raise CheckError(f"the abstract's size {size} is not the die {die}")
        region = [(0, 0, size[0], size[1])]
        if keepout:
            keepout = (keepout[0] - die[0], keepout[1] - die[1], keepout[2] - die[0], keepout[3] - die[1])
            region = subtract(region[0], keepout)
        faults = []
        for layer in arguments.layers.split(","):
            left = uncovered(region, obstructions.get(layer, []))
            if left:
                area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in left) / 1e6
                x1, y1, x2, y2 = left[0]
                faults.append(f"{layer} leaves {area:.3f} um2 open, first at "
                              f"({x1 / 1000:.3f} {y1 / 1000:.3f}) ({x2 / 1000:.3f} {y2 / 1000:.3f})")
        if keepout:
            for layer, boxes in sorted(obstructions.items()):
                inside = [box for box in boxes if overlaps(box, keepout)]
                if inside:
                    faults.append(f"{len(inside)} obstructions of {layer} reach into the keep-out")
            inside = [layer for layer, box in pins if overlaps(box, keepout)]
            if inside:
                faults.append(f"{len(inside)} pin shapes reach into the keep-out")
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"abstract_check: FAIL {error}")
        return 1

    if faults:
        for fault in faults:
            print(f"abstract_check: {arguments.macro}: {fault}")
        print(f"abstract_check: FAIL {arguments.macro}, {len(faults)} faults")
        return 1
    where = f"the die less the keep-out {tuple(value / 1000 for value in keepout)}" if keepout else "the die"
    print(f"abstract_check: PASS {arguments.macro}, {arguments.layers} obstructed over {where}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
