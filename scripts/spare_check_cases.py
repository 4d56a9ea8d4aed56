#!/usr/bin/env python3
"""Bad copies of a level's DEF and spare plan, each with one spare fault."""

import argparse
import os
import re
import sys

from spare_check import ReadError, read_def

OUTPUT_PINS = {"Y", "QN", "H", "L"}


class CaseError(Exception):
    pass


# Each case names its file and its edit. Islands 2 to 7 exist at both levels.
CASES = {
    "missing": {"remove": ["spare_i03_inv_2"]},
    "moved": {"move": {"spare_i02_nand2_1": (2160, 810)}},
    "input": {"reconnect": {("spare_i04_nor2_1", "B"): "rst_n"}},
    "load": {"components": ["eco_load_1 INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N"],
             "nets": ["eco_load_a ( spare_i05_nand2_1 Y ) ( eco_load_1 A ) + USE SIGNAL"]},
    "clock": {"reconnect": {("spare_i06_dff_1", "CLK"): "rst_n"}},
    "renamed_flop": {"rename": {"spare_i01_dff_1": "extra_dff_1"}},
}

# A change on island 7 in the way an ECO uses spares: a flop with its AOI22
# multiplexer and an inverted scan_en, a gate for its next state, a gate
# with one input left on the tie-low on purpose, and a used tie-high.
# rst_n stands in for the multiplexer's scan data.
USED = {
    "components": ["eco_load_1 INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N"],
    "reconnect": {("spare_i07_aoi22_1", "A1"): "scan_en", ("spare_i07_inv_1", "A"): "scan_en",
                  ("spare_i07_aoi22_1", "A2"): "rst_n"},
    "wire": {
        "eco_scan_en_n": [("spare_i07_inv_1", "Y"), ("spare_i07_aoi22_1", "B1")],
        "eco_alarm_next": [("spare_i07_nand2_1", "Y"), ("spare_i07_aoi22_1", "B2")],
        "eco_alarm_d": [("spare_i07_aoi22_1", "Y"), ("spare_i07_dff_1", "D")],
        "eco_alarm": [("spare_i07_dff_1", "QN"), ("spare_i07_nand2_1", "A"), ("spare_i07_nor2_1", "A")],
        "eco_high": [("spare_i07_tiehi_1", "H"), ("spare_i07_nand2_1", "B")],
        "eco_alarm_out": [("spare_i07_nor2_1", "Y"), ("eco_load_1", "A")],
    },
}


def with_used(extra):
    case = {key: dict(value) if isinstance(value, dict) else list(value) for key, value in USED.items()}
    for key, value in extra.items():
        if isinstance(value, dict):
            case.setdefault(key, {}).update(value)
        else:
            case[key] = case.get(key, []) + value
    return case


CASES.update({
    "used": with_used({}),
    "free_connected": with_used({
        "components": ["eco_load_2 INVx1_ASAP7_75t_L + PLACED ( 2160 1350 ) N"],
        "wire": {"eco_free": [("spare_i07_nand2_2", "Y"), ("eco_load_2", "A")]}}),
    "used_floating": with_used({"disconnect": [("spare_i07_nor2_1", "B")]}),
    "used_undriven": with_used({"wire": {"eco_undriven": [("spare_i07_nor2_1", "B")]}}),
})


# Scan cases on island 7: one chain link of the layout, from a scan flop's
# QN straight to the next one's SI, is cut and the spare flop put into it,
# or the flop is used with its chain left as it was.
def chain_link(path):
    design, dbu, components, pins, nets = read_def(path)
    for name in sorted(nets):
        terms = nets[name]["terms"]
        drivers = [term for term in terms if term[1] == "QN"
                   and components.get(term[0], {}).get("master", "").startswith("SDFH")]
        inputs = [term for term in terms if term[1] == "SI"
                  and components.get(term[0], {}).get("master", "").startswith("SDFH")]
        if len(drivers) == 1 and len(inputs) == 1:
            return name, inputs[0][0]
    raise CaseError(f"{path}: no net from a scan flop's QN straight to another's SI")


def scan_case(path, on_chain):
    net, flop = chain_link(path)
    case = {
        "reconnect": {("spare_i07_buf_1", "A"): "scan_en"},
        "wire": {
            "eco_scan_en_tap": [("spare_i07_buf_1", "Y"), ("spare_i07_aoi22_1", "A1"), ("spare_i07_inv_1", "A")],
            "eco_scan_en_n": [("spare_i07_inv_1", "Y"), ("spare_i07_aoi22_1", "B1")],
            "eco_alarm_d": [("spare_i07_aoi22_1", "Y"), ("spare_i07_dff_1", "D")],
        },
    }
    if on_chain:
        case["reconnect"][("spare_i07_aoi22_1", "A2")] = net
        case["wire"]["eco_alarm"] = [("spare_i07_dff_1", "QN"), (flop, "SI")]
    else:
        case["components"] = ["eco_load_1 INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N"]
        case["wire"]["eco_alarm"] = [("spare_i07_dff_1", "QN"), ("eco_load_1", "A")]
    return case


SCAN_CASES = {"scan_spare": True, "scan_spare_off": False}


def edit_def(source, target, case):
    remove = set(case.get("remove", []))
    move = case.get("move", {})
    reconnect = case.get("reconnect", {})
    rename = case.get("rename", {})
    components = case.get("components", [])
    nets = list(case.get("nets", []))
    wire = case.get("wire", {})
    loose = set(case.get("disconnect", [])) | {term for terms in wire.values() for term in terms}
    for net, terms in wire.items():
        nets.append(f"{net} {' '.join(f'( {cell} {pin} )' for cell, pin in terms)} + USE SIGNAL")
    names = remove | set(move) | set(rename) | {cell for cell, pin in reconnect} | {cell for cell, pin in loose}
    into = {}
    for pin, net in reconnect.items():
        into.setdefault(net, []).append(pin)
    done = []
    section = None

    with open(source) as stream, open(target, "w") as out:
        for line in stream:
            header = re.match(r"(COMPONENTS|NETS) (\d+) ;", line)
            if header:
                section = header.group(1)
                count = int(header.group(2))
                count += len(components) - len(remove) if section == "COMPONENTS" else len(nets)
                line = f"{section} {count} ;\n"
            elif line.startswith("END "):
                added = components if section == "COMPONENTS" else nets if section == "NETS" else []
                out.writelines(f"    - {text} ;\n" for text in added)
                section = None
            elif section == "COMPONENTS" and line.startswith("    - "):
                name = line.split()[1]
                if name in remove:
                    done.append(("remove", name))
                    continue
                if name in move:
                    x, y = move[name]
                    line = re.sub(r"\( -?\d+ -?\d+ \)", f"( {x} {y} )", line, count=1)
                    done.append(("move", name))
                if name in rename:
                    line = line.replace(f"- {name} ", f"- {rename[name]} ", 1)
                    done.append(("rename", name))
            elif section == "NETS" and any(name in line for name in names):
                for name in remove:
                    line = re.sub(rf"\( {re.escape(name)} \S+ \) ?", "", line)
                for cell, pin in reconnect:
                    line, found = re.subn(rf"\( {re.escape(cell)} {re.escape(pin)} \) ?", "", line)
                    if found:
                        done.append(("disconnect", cell))
                for cell, pin in loose:
                    line, found = re.subn(rf"\( {re.escape(cell)} {re.escape(pin)} \) ?", "", line)
                    if found:
                        done.append(("loosen", (cell, pin)))
                for old, new in rename.items():
                    line = line.replace(f"( {old} ", f"( {new} ")
            if section == "NETS" and line.startswith("    - ") and line.split()[1] in into:
                net = line.split()[1]
                terms = " ".join(f"( {cell} {pin} )" for cell, pin in into[net])
                line = line.replace(f"- {net} ", f"- {net} {terms} ", 1)
                done += [("connect", cell) for cell, pin in into[net]]
            out.write(line)

    # An input that a case moves must have left its old net. Spare outputs
    # are open and added cells are on no net, so they have none.
    added = {text.split()[0] for text in components}
    moved = [term for term in loose if term[0] not in added and term[1] not in OUTPUT_PINS]
    wanted = [("remove", name) for name in remove] + [("move", name) for name in move] \
        + [("rename", name) for name in rename] + [("disconnect", cell) for cell, pin in reconnect] \
        + [("connect", cell) for cell, pin in reconnect] + [("loosen", term) for term in sorted(moved)]
    for step in wanted:
        if step not in done:
            raise CaseError(f"{source}: could not {step[0]} {step[1]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="a DEF that passes the spare check")
    parser.add_argument("--plan", help="its spare plan, for the plan one island short")
    parser.add_argument("--out", required=True, help="folder for the bad copies")
    parser.add_argument("--only", nargs="+", choices=list(CASES) + list(SCAN_CASES) + ["plan"],
                        help="cases to write (default all)")
    options = parser.parse_args()

    wanted = options.only or list(CASES) + list(SCAN_CASES) + ["plan"]
    os.makedirs(options.out, exist_ok=True)
    try:
        for name in wanted:
            if name == "plan":
                if not options.plan:
                    raise CaseError("the plan case needs --plan")
                with open(options.plan) as stream:
                    lines = stream.readlines()
                if len(lines) < 3:
                    raise CaseError(f"{options.plan}: fewer than two islands")
                with open(os.path.join(options.out, "plan_short.csv"), "w") as out:
                    out.writelines(lines[:-1])
                continue
            case = scan_case(options.def_path, SCAN_CASES[name]) if name in SCAN_CASES else CASES[name]
            edit_def(options.def_path, os.path.join(options.out, f"{name}.def"), case)
    except (OSError, CaseError, ReadError) as error:
        print(f"spare_check_cases: {error}")
        return 1
    print(f"spare_check_cases: wrote {len(wanted)} cases in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
