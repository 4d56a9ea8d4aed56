"""Checks that hand-off SDC files hold SDC commands alone, so that any timer reads them with nothing else."""

import argparse
import re
import sys

COMMANDS = {
    "all_clocks", "create_clock", "create_generated_clock", "current_design", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition",
    "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive", "set_driving_cell",
    "set_false_path", "set_fanout_load", "set_ideal_latency", "set_ideal_network", "set_ideal_transition",
    "set_input_delay", "set_input_transition", "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero",
    "set_max_capacitance", "set_max_delay", "set_max_fanout", "set_max_time_borrow", "set_max_transition",
    "set_min_capacitance", "set_min_delay", "set_multicycle_path", "set_operating_conditions",
    "set_output_delay", "set_propagated_clock", "set_resistance", "set_sense", "set_timing_derate", "set_units",
    "set_wire_load_min_block_size", "set_wire_load_mode", "set_wire_load_model",
    "set_wire_load_selection_group",
}
QUERIES = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "get_cells", "get_clocks", "get_lib_cells",
    "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports",
}


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="SDC files to check")
    return parser.parse_args()


def statements(path):
    """Each command with its line number, continuation lines joined and comments dropped"""
    pending, start = "", 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not pending and line.lstrip().startswith("#"):
                continue
            if not pending:
                start = number
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            text = (pending + line).strip()
            pending = ""
            if text:
                yield start, text
    if pending:
        yield start, pending.strip()


def unquoted(text):
    """The text with every braced word emptied, since braces quote names such as u_x$_DFF_P_"""
    out, depth = [], 0
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth = max(depth - 1, 0)
        elif depth == 0:
            out.append(char)
    return "".join(out)


def check_file(path):
    faults, count = [], 0
    for number, text in statements(path):
        count += 1
        plain = unquoted(text)
        command = plain.split()[0] if plain.split() else ""
        if command not in COMMANDS:
            faults.append(f"{path}:{number}: {command or text[:20]} is not an SDC command")
            continue
        if "$" in plain:
            faults.append(f"{path}:{number}: a Tcl variable in {command}")
        if ";" in plain:
            faults.append(f"{path}:{number}: two commands on one line")
        for query in re.findall(r"\[\s*([A-Za-z_]+)", plain):
            if query not in QUERIES:
                faults.append(f"{path}:{number}: [{query} ...] is not an SDC object query")
    if count == 0:
        faults.append(f"{path}: no command")
    return count, faults


def main():
    arguments = parse_arguments()
    total, faults = 0, []
    try:
        for path in arguments.files:
            count, found = check_file(path)
            total += count
            faults += found
    except OSError as error:
        print(f"sdc_check: FAIL {error}")
        return 1
    for fault in faults[:20]:
        print(f"sdc_check: {fault}")
    if faults:
        print(f"sdc_check: FAIL, {len(faults)} lines that a timer can't read alone in {len(arguments.files)} files")
        return 1
    print(f"sdc_check: PASS, {len(arguments.files)} files, {total} commands, SDC commands and object queries alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
