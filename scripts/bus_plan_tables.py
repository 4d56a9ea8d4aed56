"""Slack tables of the bus plan, in reStructuredText, from the flat timing of the routed levels."""

import argparse
import difflib
import os
import re
import sys

SLICES = [f"u_slice{index}" for index in range(8)]
BUSES = {
    "position": "Position",
    "return": "Return",
    "client": "Client",
    "ready": "Client ready",
    "request": "Request",
    "response": "Response",
    "reset": "Reset",
}
CHECKS = {
    "setup_ss": "Setup at SS",
    "setup_ff": "Setup at FF",
    "hold_ss": "Hold at SS",
    "hold_ff": "Hold at FF",
}
MODES = {"func": "Functional mode", "shift": "Scan shift mode"}


class TableError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="folder of the flat run (MODE_bus_paths.txt, MODE_summary.txt)")
    parser.add_argument("--output", required=True, help="reStructuredText file to write")
    parser.add_argument("--modes", default="func,shift", help="modes to read, the first in full")
    parser.add_argument("--buses", default=",".join(BUSES), help="buses that must be in every mode")
    parser.add_argument("--checks", default=",".join(CHECKS), help="checks that every bus must have")
    parser.add_argument("--layout", action="append", default=[],
                        help="layout that the flat run read; the run must be newer (repeat)")
    parser.add_argument("--compare", help="committed tables that the written ones must equal")
    return parser.parse_args()


def split_list(text, known, what):
    items = [item for item in text.split(",") if item]
    unknown = [item for item in items if item not in known]
    if unknown or not items:
        raise TableError(f"unknown {what}: {', '.join(unknown) or 'none given'}")
    return items


# Inputs
def read_summary(path, mode):
    if not os.path.exists(path):
        raise TableError(f"{path} is missing")
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise TableError(f"{path}:{number}: not a 'name value' line")
            figures[words[0]] = words[1]
    for name in ("stage", "slice_stage", "mode"):
        if name not in figures:
            raise TableError(f"{path}: no {name}")
    if figures["mode"] != mode:
        raise TableError(f"{path}: mode {figures['mode']}, not {mode}")
    return figures


def read_bus_paths(path, buses, checks):
    """Slack of each bus, slice and check, in ps, None where the run found no path"""
    if not os.path.exists(path):
        raise TableError(f"{path} is missing")
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if not lines:
        raise TableError(f"{path} is empty")
    header = lines[0].split()
    if header[:2] != ["bus", "slice"]:
        raise TableError(f"{path}: the header does not start with 'bus slice'")
    columns = []
    for word in header[2:]:
        if word == "worst":
            break
        if word not in CHECKS:
            raise TableError(f"{path}: unknown column {word}")
        columns.append(word)
    missing = [check for check in checks if check not in columns]
    if missing:
        raise TableError(f"{path} has no column {', '.join(missing)} (it gives {' '.join(columns)})")

    table = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) < 2 + len(columns):
            raise TableError(f"{path}:{number}: too few fields")
        bus, slice_name = words[:2]
        if bus not in BUSES or slice_name not in SLICES:
            raise TableError(f"{path}:{number}: unknown bus or slice {bus} {slice_name}")
        values = {}
        for column, word in zip(columns, words[2:]):
            if word == "-":
                values[column] = None
            elif re.fullmatch(r"[-+]?\d+(\.\d+)?", word):
                values[column] = float(word)
            else:
                raise TableError(f"{path}:{number}: {column} is '{word}', not a slack")
        if (bus, slice_name) in table:
            raise TableError(f"{path}:{number}: {bus} {slice_name} is given twice")
        table[(bus, slice_name)] = values

    gaps = []
    for bus in buses:
        rowless = [name for name in SLICES if (bus, name) not in table]
        gaps += [f"{bus} {name}: no row" for name in rowless]
        for check in checks:
            untimed = [name.removeprefix("u_slice") for name in SLICES
                       if name not in rowless and table[(bus, name)][check] is None]
            if untimed:
                gaps.append(f"{bus}: no timed path for {check} in slice {', '.join(untimed)}")
    if gaps:
        raise TableError(f"{path}: figures missing ({'; '.join(gaps)})")
    return table


# Tables
def list_table(header, rows, indent=""):
    lines = [f"{indent}.. list-table::", f"{indent}   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"{indent}   * - {row[0]}")
        lines.extend(f"{indent}     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def slack(value):
    return f"{value:.1f}"


def render(runs, buses, checks, detail_mode):
    lines = []
    first = runs[0]
    lines += [f"The slacks below are written by ``scripts/bus_plan_tables.py`` from the flat run "
              f"(top stage {first['summary']['stage']}, slices {first['summary']['slice_stage']}). Each "
              f"figure is the worst path of that bus into or out of that slice, in ps.", ""]

    # Worst of every bus over the slices, for each mode
    for run in runs:
        title = f"Worst slack by bus, {MODES[run['mode']].lower()}"
        lines += [title, "~" * len(title), ""]
        rows = []
        for bus in buses:
            row = [BUSES[bus]]
            for check in checks:
                worst = min(SLICES, key=lambda name: run["table"][(bus, name)][check])
                row.append(f"{slack(run['table'][(bus, worst)][check])} ({worst.removeprefix('u_slice')})")
            rows.append(row)
        lines += list_table(["Bus"] + [f"{CHECKS[check]} (ps, slice)" for check in checks], rows)
        summary = run["summary"]
        if "setup_ss_slack_ps" in summary and "hold_ff_slack_ps" in summary:
            lines += [f"In this mode the whole block has {summary['setup_ss_slack_ps']} ps of setup slack at SS "
                      f"and {summary['hold_ff_slack_ps']} ps of hold slack at FF.", ""]

    # Every slice, for the main mode
    run = next(run for run in runs if run["mode"] == detail_mode)
    for bus in buses:
        title = f"{BUSES[bus]}, {MODES[run['mode']].lower()}"
        lines += [title, "~" * len(title), ""]
        rows = [[name.removeprefix("u_slice")] + [slack(run["table"][(bus, name)][check]) for check in checks]
                for name in SLICES]
        lines += list_table(["Slice"] + [f"{CHECKS[check]} (ps)" for check in checks], rows)
    return "\n".join(lines)


def main():
    arguments = parse_arguments()
    try:
        modes = split_list(arguments.modes, MODES, "mode")
        buses = split_list(arguments.buses, BUSES, "bus")
        checks = split_list(arguments.checks, CHECKS, "check")
        runs = []
        for mode in modes:
            paths = os.path.join(arguments.flat, f"{mode}_bus_paths.txt")
            summary = read_summary(os.path.join(arguments.flat, f"{mode}_summary.txt"), mode)
            table = read_bus_paths(paths, buses, checks)
            written = os.path.getmtime(paths)
            for layout in arguments.layout:
                if not os.path.exists(layout):
                    raise TableError(f"{layout} is missing")
                if os.path.getmtime(layout) > written:
                    raise TableError(f"{paths} is older than {layout}: the flat run must be repeated")
            runs.append({"mode": mode, "table": table, "summary": summary})
        text = render(runs, buses, checks, modes[0]) + "\n"
    except (TableError, OSError) as error:
        print(f"bus_plan_tables: FAIL {error}")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    figures = f"{len(buses)} buses x {len(SLICES)} slices x {len(checks)} checks in {len(modes)} modes"

    # Committed tables
    if arguments.compare:
        if not os.path.exists(arguments.compare):
            print(f"bus_plan_tables: FAIL {arguments.compare} is missing")
            return 1
        with open(arguments.compare) as handle:
            committed = handle.read()
        if committed != text:
            difference = difflib.unified_diff(committed.splitlines(), text.splitlines(), arguments.compare,
                                              arguments.output, n=0, lineterm="")
            print("\n".join(list(difference)[:40]))
            print(f"bus_plan_tables: FAIL {arguments.compare} differs from the tables of this flat run "
                  f"({arguments.output})")
            return 1
        print(f"bus_plan_tables: PASS, {figures}, equal to {arguments.compare}")
        return 0
    print(f"bus_plan_tables: PASS, {figures}, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
