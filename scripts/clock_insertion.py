#!/usr/bin/env python3
"""Compares the clock arrival at every sink of the slice with an earlier release's, corner by corner."""

import argparse
import csv
import math
import sys

KINDS = ("register", "macro", "gate")
HEADER = ["pin", "kind", "early_ps", "late_ps"]


class TableError(Exception):
    pass


def read_table(path):
    """Early and late arrival by pin, from a table of scripts/clock_insertion.tcl"""
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    if not rows or rows[0] != HEADER:
        raise TableError(f"{path}: not a clock arrival table")
    pins = {}
    for number, row in enumerate(rows[1:], 2):
        try:
            pin, kind, early, late = row
            early, late = float(early), float(late)
        except ValueError:
            raise TableError(f"{path}: line {number} is not read")
        if kind not in KINDS or not (math.isfinite(early) and math.isfinite(late)) or pin in pins:
            raise TableError(f"{path}: line {number} is not read")
        pins[pin] = (kind, early, late)
    for kind in ("register", "macro"):
        if not any(value[0] == kind for value in pins.values()):
            raise TableError(f"{path}: no {kind} clock pin")
    return pins


def extremes(pins, kind):
    rows = [value for value in pins.values() if value[0] == kind]
    if not rows:
        return None
    return min(row[1] for row in rows), max(row[2] for row in rows), len(rows)


def compare_corner(corner, old, new, tolerance):
    """Report lines and faults of one corner, and its largest move of a sink"""
    lines, faults = [], []
    lost = sorted(set(old) - set(new))
    added = sorted(set(new) - set(old))
    if lost:
        faults.append(f"{corner} {len(lost)} sinks lost ({', '.join(lost[:3])})")
    if added:
        faults.append(f"{corner} {len(added)} sinks added ({', '.join(added[:3])})")

    for kind in KINDS:
        before, after = extremes(old, kind), extremes(new, kind)
        if before is None and after is None:
            continue
        if before is None or after is None:
            faults.append(f"{corner} {kind} pins in one release only")
            continue
        lines.append(f"clock_insertion: {corner} {kind} early {before[0]:.2f} -> {after[0]:.2f} ps, "
                     f"late {before[1]:.2f} -> {after[1]:.2f} ps ({after[2]} pins)")
        for index, edge in ((0, "early"), (1, "late")):
            step = after[index] - before[index]
            if abs(step) > tolerance:
                faults.append(f"{corner} {kind} {edge} {step:+.2f} ps")

    largest, moved = (0.0, "none"), 0
    for pin in sorted(set(old) & set(new)):
        step = max((new[pin][1] - old[pin][1], new[pin][2] - old[pin][2]), key=abs)
        if abs(step) > tolerance:
            moved += 1
        if abs(step) > abs(largest[0]):
            largest = (step, pin)
    lines.append(f"clock_insertion: {corner} largest move of one sink {largest[0]:+.2f} ps ({largest[1]}), "
                 f"{moved} sinks moved by more than {tolerance:g} ps" if largest[0] else
                 f"clock_insertion: {corner} no sink moved")
    if moved:
        faults.append(f"{corner} {moved} sinks moved by more than {tolerance:g} ps "
                      f"(largest {largest[0]:+.2f} ps at {largest[1]})")
    return lines, faults, largest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("CORNER", "OLD", "NEW"),
                        help="tables of the earlier and the later release at one corner")
    parser.add_argument("--tolerance", type=float, required=True, help="largest move that passes, in ps")
    parser.add_argument("--label", default="ssm_slice", help="what is compared, for the verdict")
    arguments = parser.parse_args()

    lines, faults, largest = [], [], (0.0, "none", "-")
    for corner, old_path, new_path in arguments.corner:
        try:
            old, new = read_table(old_path), read_table(new_path)
        except TableError as error:
            faults.append(f"{corner} could not be compared: {error}")
            continue
        corner_lines, corner_faults, corner_largest = compare_corner(corner, old, new, arguments.tolerance)
        lines += corner_lines
        faults += corner_faults
        if abs(corner_largest[0]) >= abs(largest[0]):
            largest = (corner_largest[0], corner_largest[1], corner)

    if lines:
        print("\n".join(lines))
    corners = " and ".join(corner for corner, _, _ in arguments.corner)
    if faults:
        print(f"clock_insertion: FAIL, {arguments.label} at {corners}: {'; '.join(faults)}")
        return 1
    moved = f"largest move {largest[0]:+.2f} ps ({largest[2]}, {largest[1]})" if largest[0] else "no sink moved"
    print(f"clock_insertion: PASS, {arguments.label} at {corners}: every figure and every sink within "
          f"{arguments.tolerance:g} ps; {moved}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
