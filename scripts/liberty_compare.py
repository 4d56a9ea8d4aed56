#!/usr/bin/env python3
"""Compares the pins and timing arcs of two releases' Liberty views of one block.

Every pin must be in both, with the same direction. An arc (pin, related pin,
timing type) moved when a value of any of its tables differs by more than
the threshold; the report lists those arcs with the largest change.
"""

import argparse
import re
import sys


def groups(text, keyword):
    """Bodies of the groups KEYWORD(name) { ... } at any depth, with their names."""
    for match in re.finditer(r'\b' + keyword + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text):
        depth, position = 1, match.end()
        while depth:
            brace = re.compile(r'[{}]').search(text, position)
            if brace is None:
                raise ValueError(f'unbalanced group {keyword}({match.group(1)})')
            depth += 1 if brace.group() == '{' else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


def read(path):
    with open(path) as handle:
        text = handle.read()
    pins = {}
    for name, body in groups(text, 'pin'):
        direction = re.search(r'direction\s*:\s*(\w+)', body)
        capacitance = re.search(r'\bcapacitance\s*:\s*([-\d.eE]+)', body)
        arcs = {}
        for _, timing in groups(body, 'timing'):
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', timing)
            kind = re.search(r'timing_type\s*:\s*"?(\w+)', timing)
            sense = re.search(r'timing_sense\s*:\s*"?(\w+)', timing)
            key = (related.group(1).strip() if related else '-',
                   (kind.group(1) if kind else 'combinational') + (f' {sense.group(1)}' if sense else ''))
            while key in arcs:
                key = (key[0], key[1] + "'")
            tables = {}
            for table, values in re.findall(r'(\w+)\s*\([^)]*\)\s*\{\s*values\s*\(([^;]*)\)\s*;', timing):
                tables[table] = [float(v) for v in re.findall(r'[-\d.eE]+', values)]
            arcs[key] = tables
        pins[name] = (direction.group(1) if direction else None,
                      float(capacitance.group(1)) if capacitance else None, arcs)
    if not pins:
        sys.exit(f'liberty_compare: no pins in {path}')
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('old')
    parser.add_argument('new')
    parser.add_argument('--threshold', type=float, default=0.5, help='change that counts, in the file units (ps)')
    parser.add_argument('--label', default='')
    arguments = parser.parse_args()

    old, new = read(arguments.old), read(arguments.new)
    faults = []
    for name in sorted(set(old) ^ set(new)):
        faults.append(f'pin {name} is in only one view')
    moved, arcs = [], 0
    for name in sorted(set(old) & set(new)):
        old_direction, old_capacitance, old_arcs = old[name]
        new_direction, new_capacitance, new_arcs = new[name]
        if old_direction != new_direction:
            faults.append(f'pin {name} changed direction')
        if old_capacitance is not None and new_capacitance is not None \
                and abs(old_capacitance - new_capacitance) > 1e-3:
            moved.append((abs(new_capacitance - old_capacitance), f'{name} capacitance',
                          f'{old_capacitance:.4f} -> {new_capacitance:.4f} fF'))
        for key in sorted(set(old_arcs) | set(new_arcs)):
            arcs += 1
            if key not in old_arcs or key not in new_arcs:
                moved.append((float('inf'), f'{name} from {key[0]} {key[1]}', 'in only one view'))
                continue
            change, worst = 0.0, ''
            for table in sorted(set(old_arcs[key]) | set(new_arcs[key])):
                before, after = old_arcs[key].get(table, []), new_arcs[key].get(table, [])
                if len(before) != len(after):
                    # The writer chose other break points, so only the
                    # largest values can be compared.
                    if before and after and abs(max(after) - max(before)) > change:
                        change = abs(max(after) - max(before))
                        worst = f'{table} largest {max(before):g} -> {max(after):g} (other break points)'
                    continue
                for first, second in zip(before, after):
                    if abs(second - first) > change:
                        change, worst = abs(second - first), f'{table} {first:g} -> {second:g}'
            if change > arguments.threshold:
                moved.append((change, f'{name} from {key[0]} {key[1]}', worst))
    label = f'{arguments.label} ' if arguments.label else ''
    for fault in faults:
        print(f'liberty_compare: {label}{fault}')
    for change, arc, detail in sorted(moved, reverse=True):
        print(f'moved {label}{arc}: {detail} (largest change {change:.2f})')
    verdict = 'FAIL' if faults else 'PASS'
    print(f'liberty_compare: {verdict}, {label}{len(set(old) & set(new))} pins in both views, {arcs} arcs, '
          f'{len(moved)} moved by more than {arguments.threshold:g}')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
