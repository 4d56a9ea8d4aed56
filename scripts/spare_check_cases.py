#!/usr/bin/env python3
"""Bad copies of a level's DEF and spare plan, each with one spare fault."""

import argparse
import os
import re
import sys

# Each case names its file and its edit. Islands 2 to 6 exist at both levels.
CASES = {
    "missing": {"remove": ["spare_i03_inv_2"]},
    "moved": {"move": {"spare_i02_nand2_1": (2160, 810)}},
    "input": {"reconnect": {("spare_i04_nor2_1", "B"): "rst_n"}},
    "load": {"components": ["eco_load_1 INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N"],
             "nets": ["eco_load_a ( spare_i05_nand2_1 Y ) ( eco_load_1 A ) + USE SIGNAL"]},
    "clock": {"reconnect": {("spare_i06_dff_1", "CLK"): "rst_n"}},
    "renamed_flop": {"rename": {"spare_i01_dff_1": "extra_dff_1"}},
}


class CaseError(Exception):
    pass


def edit_def(source, target, case):
    remove = set(case.get("remove", []))
    move = case.get("move", {})
    reconnect = case.get("reconnect", {})
    rename = case.get("rename", {})
    components = case.get("components", [])
    nets = case.get("nets", [])
    names = remove | set(move) | set(rename) | {cell for cell, pin in reconnect}
    into = {net: pin for pin, net in reconnect.items()}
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
                for old, new in rename.items():
                    line = line.replace(f"( {old} ", f"( {new} ")
            if section == "NETS" and line.startswith("    - ") and line.split()[1] in into:
                net = line.split()[1]
                cell, pin = into[net]
                line = line.replace(f"- {net} ", f"- {net} ( {cell} {pin} ) ", 1)
                done.append(("connect", cell))
            out.write(line)

    wanted = [("remove", name) for name in remove] + [("move", name) for name in move] \
        + [("rename", name) for name in rename] + [("disconnect", cell) for cell, pin in reconnect] \
        + [("connect", cell) for cell, pin in reconnect]
    for step in wanted:
        if step not in done:
            raise CaseError(f"{source}: could not {step[0]} {step[1]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="a DEF that passes the spare check")
    parser.add_argument("--plan", help="its spare plan, for the plan one island short")
    parser.add_argument("--out", required=True, help="folder for the bad copies")
    parser.add_argument("--only", nargs="+", choices=list(CASES) + ["plan"], help="cases to write (default all)")
    options = parser.parse_args()

    wanted = options.only or list(CASES) + ["plan"]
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
            edit_def(options.def_path, os.path.join(options.out, f"{name}.def"), CASES[name])
    except (OSError, CaseError) as error:
        print(f"spare_check_cases: {error}")
        return 1
    print(f"spare_check_cases: wrote {len(wanted)} cases in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
