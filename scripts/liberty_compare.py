#!/usr/bin/env python3
"""Compares the pins and timing arcs of a block's Liberty view with an earlier release's.

The earlier side is a Liberty file or a summary of one (--summary writes it).
Every pin must be in both, with the same direction. An arc (pin, related pin,
timing type) moved when a value of any of its tables differs by more than
the threshold, or against a summary when the smallest or the largest value
of a table does. The report lists those arcs with the largest change.
"""

import argparse
import math
import os
import re
import sys

SUMMARY_TITLE = '# Liberty summary'

# Timing tables, all of them times
TABLES = ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition', 'rise_constraint', 'fall_constraint',
          'retaining_rise', 'retaining_fall', 'rise_propagation', 'fall_propagation')

# Buses wider than this are folded into one line for each arc in a summary.
FOLD_BITS = 16


class LibertyError(Exception):
    pass


# Liberty reader
TOKEN = re.compile(r'(\s+|\\[ \t]*\r?\n|/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"\\]+)|(.)', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind, self.names = kind, names
        self.attributes, self.complex, self.children = {}, {}, []


def tokens(text):
    for match in TOKEN.finditer(text):
        space, string, mark, word, stray = match.groups()
        if stray is not None:
            line = text.count('\n', 0, match.start()) + 1
            raise LibertyError(f'line {line}: unexpected {stray!r}')
        if space is None:
            yield string[1:-1] if string is not None else mark or word


def parse_statements(words, index, group):
    """Statements up to the closing brace of GROUP, or the end for the outermost"""
    while index < len(words):
        name = words[index]
        if name == '}':
            return index + 1
        mark = words[index + 1] if index + 1 < len(words) else ''
        if mark == ':':
            end = index + 2
            while end < len(words) and words[end] not in (';', ':', '{', '}', '('):
                end += 1
            if end == len(words) or end == index + 2 or words[end] != ';':
                raise LibertyError(f'attribute {name} is not closed')
            group.attributes[name] = ' '.join(words[index + 2:end])
            index = end + 1
        elif mark == '(':
            end = index + 2
            while end < len(words) and words[end] != ')':
                end += 1
            if end == len(words):
                raise LibertyError(f'{name}( is not closed')
            arguments = [word for word in words[index + 2:end] if word != ',']
            index = end + 1
            if index < len(words) and words[index] == '{':
                child = Group(name, arguments)
                group.children.append(child)
                index = parse_statements(words, index + 1, child)
            else:
                group.complex[name] = arguments
                if index < len(words) and words[index] == ';':
                    index += 1
        else:
            raise LibertyError(f'{name} {mark}: neither an attribute nor a group')
    if group.kind == 'file':
        return index
    raise LibertyError(f'the file ends inside {group.kind}({", ".join(group.names)})')


def read_liberty(path):
    """Units and the pins of the one cell of a Liberty file"""
    with open(path) as handle:
        words = list(tokens(handle.read()))
    top = Group('file', [])
    parse_statements(words, 0, top)
    libraries = [group for group in top.children if group.kind == 'library']
    if len(libraries) != 1:
        raise LibertyError('not one library group')
    library = libraries[0]
    cells = [group for group in library.children if group.kind == 'cell']
    if len(cells) != 1:
        raise LibertyError(f'{len(cells)} cells, where one block was expected')
    time_unit = library.attributes.get('time_unit', '1ns')
    time_scale = {'1ps': 1.0, '10ps': 10.0, '100ps': 100.0, '1ns': 1000.0}.get(time_unit)
    load_unit = library.complex.get('capacitive_load_unit', ['1', 'pf'])
    load_scale = {'ff': 1.0, 'pf': 1000.0}.get(load_unit[1].lower()) if len(load_unit) == 2 else None
    if time_scale is None or load_scale is None:
        raise LibertyError(f'units {time_unit} and {" ".join(load_unit)} are not read')
    cell = cells[0]
    pins = {}
    for group in cell.children:
        if group.kind == 'pin':
            read_pin(group, None, pins)
        elif group.kind == 'bus':
            if any(child.kind == 'timing' for child in group.children):
                raise LibertyError(f'bus {group.names[0]} has timing of its own, which is not read')
            members = [child for child in group.children if child.kind == 'pin']
            if not members:
                raise LibertyError(f'bus {group.names[0]} has no pin groups')
            for member in members:
                read_pin(member, group.attributes.get('direction'), pins)
        elif group.kind == 'bundle':
            raise LibertyError(f'bundle {group.names[0]} is not read')
    if not pins:
        raise LibertyError('no pins')
    return {'cell': cell.names[0], 'time_scale': time_scale, 'load_scale': load_scale, 'pins': pins}


def read_pin(group, bus_direction, pins):
    capacitance = group.attributes.get('capacitance')
    arcs = {}
    for timing in (child for child in group.children if child.kind == 'timing'):
        related = timing.attributes.get('related_pin', '-').strip()
        kind = timing.attributes.get('timing_type', 'combinational')
        if 'timing_sense' in timing.attributes:
            kind += ' ' + timing.attributes['timing_sense']
        # The writer gives the early arc an sdf_cond and the late one none.
        if 'sdf_cond' in timing.attributes:
            kind += ' early'
        key = ('+'.join(related.split()), kind)
        while key in arcs:
            key = (key[0], key[1] + "'")
        tables = {}
        for table in timing.children:
            if 'values' not in table.complex:
                continue
            if table.kind not in TABLES:
                raise LibertyError(f'pin {group.names[0]}: table {table.kind} is not read')
            tables[table.kind] = [float(value) for text in table.complex['values']
                                  for value in re.split(r'[\s,]+', text.strip()) if value]
        arcs[key] = tables
    for name in group.names:
        pins[name] = (group.attributes.get('direction', bus_direction),
                      float(capacitance) if capacitance is not None else None, arcs)


# Bits and folds
def split_bit(name):
    match = re.fullmatch(r'(.+)\[(\d+)\]', name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bit_ranges(bits):
    """Bits from the highest down as ranges, 127:64,31:0"""
    bits = sorted(bits, reverse=True)
    parts, start = [], 0
    for index in range(1, len(bits) + 1):
        if index == len(bits) or bits[index] != bits[index - 1] - 1:
            high, low = bits[start], bits[index - 1]
            parts.append(str(high) if high == low else f'{high}:{low}')
            start = index
    return ','.join(parts)


def expand_bits(text):
    bits = []
    for part in text.split(','):
        high, _, low = part.partition(':')
        high, low = int(high), int(low or high)
        bits.extend(range(high, low - 1, -1))
    return bits


def label(name, bits):
    return f'{name}[{bit_ranges(bits)}]' if bits else name


def summarize(view, folded=None):
    """Pins and arcs, with the buses in FOLDED (or those wider than FOLD_BITS) folded, and every
    table given by its smallest and largest value in ps"""
    pins, time_scale, load_scale = view['pins'], view['time_scale'], view['load_scale']
    if folded is None:
        widths = {}
        for name in pins:
            bus, bit = split_bit(name)
            if bit is not None:
                widths[bus] = widths.get(bus, 0) + 1
        folded = {bus for bus, width in widths.items() if width > FOLD_BITS}
    entries, arcs = {}, {}
    for name, (direction, capacitance, pin_arcs) in pins.items():
        bus, bit = split_bit(name)
        fold = bus in folded and bit is not None
        key = (bus, direction) if fold else (name, direction)
        entry = entries.setdefault(key, {'bits': set(), 'low': None, 'high': None, 'fold': fold})
        if fold:
            entry['bits'].add(bit)
        if capacitance is not None:
            value = capacitance * load_scale
            entry['low'] = value if entry['low'] is None else min(entry['low'], value)
            entry['high'] = value if entry['high'] is None else max(entry['high'], value)
        for (related, kind), tables in pin_arcs.items():
            related_bus, related_bit = split_bit(related)
            if fold and related_bit is not None:
                arc_key = (bus, related_bus, kind)
            elif fold:
                arc_key = (bus, related, kind)
            else:
                arc_key = (name, related, kind)
            arc = arcs.setdefault(arc_key, {'bits': set(), 'related_bits': set(), 'fold': fold, 'tables': {}})
            if fold:
                arc['bits'].add(bit)
                if related_bit is not None:
                    arc['related_bits'].add(related_bit)
            for table, values in tables.items():
                if not values:
                    raise LibertyError(f'pin {name}: table {table} has no values')
                low, high = min(values) * time_scale, max(values) * time_scale
                before = arc['tables'].get(table)
                arc['tables'][table] = (low, high) if before is None else (min(before[0], low), max(before[1], high))
    for entry in entries.values():
        entry['low'] = None if entry['low'] is None else round(entry['low'], 2)
        entry['high'] = None if entry['high'] is None else round(entry['high'], 2)
    for arc in arcs.values():
        arc['tables'] = {table: (round(low, 1), round(high, 1)) for table, (low, high) in arc['tables'].items()}
    return {'pins': entries, 'arcs': arcs, 'folded': folded,
            'bits': {name: pins[name][0] for name in pins}, 'arc_count': sum(len(pin[2]) for pin in pins.values())}


# Summary file
def number(value, digits):
    return '-' if value is None else f'{value:.{digits}f}'


def write_summary(summary, source, cell, release, path):
    lines = [f'{SUMMARY_TITLE} of {os.path.basename(source)}, cell {cell}'
             + (f', release {release}' if release else ''),
             '# Written by scripts/liberty_compare.py --summary. Times in ps to 0.1, capacitances in fF to 0.01.',
             f'# Buses of more than {FOLD_BITS} bits are folded, with the extremes over their bits.']
    for (name, direction), entry in sorted(summary['pins'].items(), key=lambda item: sort_key(item[0][0])):
        if entry['fold']:
            lines.append(f'bus {label(name, entry["bits"])} {direction} {number(entry["low"], 2)} '
                         f'{number(entry["high"], 2)}')
        else:
            lines.append(f'pin {name} {direction} {number(entry["low"], 2)}')
    for (name, related, kind), arc in sorted(summary['arcs'].items(),
                                             key=lambda item: (sort_key(item[0][0]), sort_key(item[0][1]),
                                                               item[0][2])):
        tables = '; '.join(f'{table} {low:.1f} {high:.1f}' for table, (low, high) in sorted(arc['tables'].items()))
        lines.append(f'arc {label(name, arc["bits"])} from {label(related, arc["related_bits"])} {kind}: {tables}')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def sort_key(name):
    bus, bit = split_bit(name)
    return bus, -1 if bit is None else bit


def read_summary(path):
    summary = {'pins': {}, 'arcs': {}, 'folded': set(), 'bits': {}, 'release': None}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith(SUMMARY_TITLE):
        raise LibertyError('not a Liberty summary')
    release = re.search(r', release (\S+)$', lines[0])
    summary['release'] = release.group(1) if release else None
    for number_, line in enumerate(lines, 1):
        if line.startswith('#'):
            continue
        try:
            kind, rest = line.split(' ', 1)
            if kind in ('pin', 'bus'):
                words = rest.split()
                fold = kind == 'bus'
                name, bits = split_label(words[0], fold)
                direction = words[1]
                values = [None if word == '-' else float(word) for word in words[2:]]
                if len(values) != (2 if fold else 1):
                    raise ValueError
                summary['pins'][(name, direction)] = {'bits': set(bits), 'low': values[0], 'high': values[-1],
                                                      'fold': fold}
                if fold:
                    summary['folded'].add(name)
                    for bit in bits:
                        summary['bits'][f'{name}[{bit}]'] = direction
                else:
                    summary['bits'][name] = direction
            elif kind == 'arc':
                head, tables = rest.split(': ', 1)
                pin, word, related, arc_kind = head.split(' ', 3)
                if word != 'from':
                    raise ValueError
                fold = pin.split('[')[0] in summary['folded']
                name, bits = split_label(pin, fold)
                related_name, related_bits = split_label(related, fold and '[' in related)
                arc = {'bits': set(bits), 'related_bits': set(related_bits), 'fold': fold, 'tables': {}}
                for table in tables.split('; '):
                    table_name, low, high = table.split()
                    arc['tables'][table_name] = (float(low), float(high))
                summary['arcs'][(name, related_name, arc_kind)] = arc
            else:
                raise ValueError
        except ValueError:
            raise LibertyError(f'line {number_} is not read: {line}')
    if not summary['bits']:
        raise LibertyError('no pins')
    return summary


def split_label(text, fold):
    """Name and bits of a folded label, cli_in_data[127:32], or the name alone"""
    if not fold:
        return text, []
    match = re.fullmatch(r'([^\[\]]+)\[([\d:,]+)\]', text)
    if not match:
        raise ValueError
    return match.group(1), expand_bits(match.group(2))


# Comparison
def pin_faults(old_bits, new_bits):
    faults = []
    for name in sorted(set(old_bits) - set(new_bits), key=sort_key):
        faults.append(f'pin {name} was lost')
    for name in sorted(set(new_bits) - set(old_bits), key=sort_key):
        faults.append(f'pin {name} was added')
    for name in sorted(set(old_bits) & set(new_bits), key=sort_key):
        if old_bits[name] != new_bits[name]:
            faults.append(f'pin {name} changed direction ({old_bits[name]} -> {new_bits[name]})')
    return faults


def compare_tables(old, new, threshold):
    """Every value of two Liberty views, as the files give them"""
    faults = pin_faults({name: pin[0] for name, pin in old['pins'].items()},
                        {name: pin[0] for name, pin in new['pins'].items()})
    moved, arcs = [], 0
    for name in sorted(set(old['pins']) & set(new['pins'])):
        _, old_capacitance, old_arcs = old['pins'][name]
        _, new_capacitance, new_arcs = new['pins'][name]
        if old_capacitance is not None and new_capacitance is not None \
                and abs(old_capacitance - new_capacitance) > 1e-3:
            moved.append((abs(new_capacitance - old_capacitance), f'{name} capacitance',
                          f'{old_capacitance:.4f} -> {new_capacitance:.4f} fF'))
        for key in sorted(set(old_arcs) | set(new_arcs)):
            arcs += 1
            if key not in old_arcs or key not in new_arcs:
                moved.append((math.inf, f'{name} from {key[0]} {key[1]}', 'in only one view'))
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
            if change > threshold:
                moved.append((change, f'{name} from {key[0]} {key[1]}', worst))
    count = len(set(old['pins']) & set(new['pins']))
    return faults, moved, f'{count} pins in both views, {arcs} arcs', {}


def category(kind, table):
    kind = kind.split()[0]
    if kind == 'minimum_period':
        return 'clk min period'
    if kind.startswith('setup_'):
        return 'setup'
    if kind.startswith('hold_'):
        return 'hold'
    if kind in ('rising_edge', 'falling_edge') and table.startswith('cell_'):
        return 'clock to output'
    return None


def compare_summaries(old, new, threshold, capacitance_threshold):
    """Pins bit by bit, and the extremes of every table of every arc, folded alike"""
    faults = pin_faults(old['bits'], new['bits'])
    moved, largest = [], {}
    for key in sorted(set(old['pins']) & set(new['pins']), key=lambda key: sort_key(key[0])):
        before, after = old['pins'][key], new['pins'][key]
        if (before['low'] is None) != (after['low'] is None):
            moved.append((math.inf, f'{label(key[0], before["bits"])} capacitance', 'in only one view'))
        if None in (before['low'], after['low']):
            continue
        change = max(abs(after['low'] - before['low']), abs(after['high'] - before['high']))
        if change > capacitance_threshold + 1e-9:
            moved.append((change, f'{label(key[0], before["bits"])} capacitance',
                          f'{before["low"]:.2f} to {before["high"]:.2f} -> {after["low"]:.2f} to '
                          f'{after["high"]:.2f} fF'))
    for key in sorted(set(old['arcs']) | set(new['arcs']), key=lambda key: (sort_key(key[0]), key[1], key[2])):
        before, after = old['arcs'].get(key), new['arcs'].get(key)
        either = before or after
        name = f'{label(key[0], either["bits"])} from {label(key[1], either["related_bits"])} {key[2]}'
        if before is None or after is None:
            moved.append((math.inf, name, 'in only one view'))
            continue
        if before['bits'] != after['bits'] or before['related_bits'] != after['related_bits']:
            moved.append((math.inf, name, f'now over {label(key[0], after["bits"])} from '
                                          f'{label(key[1], after["related_bits"])}'))
            continue
        change, worst = 0.0, ''
        for table in sorted(set(before['tables']) | set(after['tables'])):
            if table not in before['tables'] or table not in after['tables']:
                change, worst = math.inf, f'{table} in only one view'
                continue
            scalar = before['tables'][table][0] == before['tables'][table][1] \
                and after['tables'][table][0] == after['tables'][table][1]
            for index, extreme in enumerate(('smallest', 'largest')):
                first, second = before['tables'][table][index], after['tables'][table][index]
                step = round(second - first, 1)
                if abs(step) > change:
                    change = abs(step)
                    worst = f'{table} {"" if scalar else extreme + " "}{first:.1f} -> {second:.1f}'
                group = category(key[2], table)
                if group and (group not in largest or abs(step) > abs(largest[group]['step'])):
                    largest[group] = {'step': step, 'first': first, 'second': second, 'pin': key[0],
                                      'bits': either['bits']}
        if change > threshold + 1e-9:
            moved.append((change, name, worst))
    count = len(set(old['bits']) & set(new['bits']))
    return faults, moved, f'{count} pins in both views, {new["arc_count"]} arcs', largest


def describe(largest, where=None):
    """The largest move of each kind of arc, as the verdict gives them"""
    parts = []
    for group in ('clk min period', 'setup', 'hold', 'clock to output'):
        move = largest.get(group)
        if move is None:
            parts.append(f'no {group} arc')
            continue
        place = ', '.join(part for part in (where(move) if where else None,
                                            None if group == 'clk min period' else label(move['pin'], move['bits']))
                          if part)
        place = f' ({place})' if place else ''
        if group == 'clk min period':
            parts.append(f'{group} {move["first"]:.1f} -> {move["second"]:.1f} ps{place}')
        else:
            parts.append(f'{group} {move["step"]:+.1f} ps{place}')
    return ', '.join(parts)


def compare(old_path, new_path, threshold, capacitance_threshold, label_text):
    """Report lines of one view, whether its pins held and the largest moves"""
    name = f'{label_text} ' if label_text else ''
    try:
        with open(old_path) as handle:
            is_summary = handle.readline().startswith(SUMMARY_TITLE)
        new = read_liberty(new_path)
        if is_summary:
            old = read_summary(old_path)
            faults, moved, counts, largest = compare_summaries(old, summarize(new, old['folded']), threshold,
                                                               capacitance_threshold)
            release = old['release']
        else:
            faults, moved, counts, largest = compare_tables(read_liberty(old_path), new, threshold)
            release = None
    except (OSError, LibertyError, ValueError) as error:
        return [f'liberty_compare: FAIL, {name}could not be compared: {error}'], 'unread', {}, None
    lines = [f'liberty_compare: {name}{fault}' for fault in faults]
    for change, arc, detail in sorted(moved, key=lambda item: (-item[0], item[1])):
        size = '' if math.isinf(change) else f' (largest change {change:.2f})'
        lines.append(f'moved {name}{arc}: {detail}{size}')
    verdict = 'FAIL' if faults else 'PASS'
    tail = f'; {describe(largest)}' if is_summary else ''
    lines.append(f'liberty_compare: {verdict}, {name}{counts}, {len(moved)} moved by more than {threshold:g}{tail}')
    return lines, 'pins' if faults else 'kept', largest, release


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('old', nargs='?', help='earlier Liberty view, or a summary of one')
    parser.add_argument('new', nargs='?', help='Liberty view to compare with it')
    parser.add_argument('--threshold', type=float, default=0.5, help='change of a time that counts, in ps '
                        '(in the file units between two Liberty files)')
    parser.add_argument('--capacitance-threshold', type=float, default=0.01,
                        help='change of a capacitance that counts against a summary, in fF')
    parser.add_argument('--label', default='')
    parser.add_argument('--view', nargs=3, action='append', metavar=('LABEL', 'OLD', 'NEW'),
                        help='one of several views, each reported in OUT/LABEL.txt')
    parser.add_argument('--out', help='folder for the reports of --view')
    parser.add_argument('--summary', metavar='LIBERTY', help='write a summary of this view to --output')
    parser.add_argument('--output')
    parser.add_argument('--release', default='', help='release that the summary stands for')
    arguments = parser.parse_args()

    if arguments.summary:
        if not arguments.output:
            parser.error('--summary needs --output')
        try:
            view = read_liberty(arguments.summary)
            summary = summarize(view)
            write_summary(summary, arguments.summary, view['cell'], arguments.release, arguments.output)
        except (OSError, LibertyError, ValueError) as error:
            print(f'liberty_compare: FAIL, {arguments.summary}: {error}')
            return 1
        print(f'liberty_compare: summary of {len(summary["bits"])} pins and {summary["arc_count"]} arcs '
              f'in {len(summary["pins"])} pin and {len(summary["arcs"])} arc lines, {arguments.output}')
        return 0

    if arguments.view:
        if not arguments.out:
            parser.error('--view needs --out')
        return compare_views(arguments)

    if not (arguments.old and arguments.new):
        parser.error('give OLD and NEW, --view or --summary')
    lines, status, _, _ = compare(arguments.old, arguments.new, arguments.threshold,
                                  arguments.capacitance_threshold, arguments.label)
    print('\n'.join(lines))
    return 0 if status == 'kept' else 1


def compare_views(arguments):
    """Each view in a report of its own, and one line over all of them"""
    os.makedirs(arguments.out, exist_ok=True)
    verdicts, failed, unread, largest, releases = [], [], [], {}, set()
    for label_text, old, new in arguments.view:
        lines, status, moves, release = compare(old, new, arguments.threshold, arguments.capacitance_threshold,
                                                label_text)
        with open(os.path.join(arguments.out, label_text.replace(' ', '_') + '.txt'), 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
        verdicts.append(lines[-1])
        if release:
            releases.add(release)
        if status == 'pins':
            failed.append(label_text)
        elif status == 'unread':
            unread.append(label_text)
        for group, move in moves.items():
            if group not in largest or abs(move['step']) > abs(largest[group]['step']):
                largest[group] = dict(move, view=label_text)
    release = f'release {releases.pop()}' if len(releases) == 1 else 'the earlier views'
    moves = describe(largest, where=lambda move: move['view'])
    total = len(arguments.view)
    if failed or unread:
        parts = []
        if failed:
            parts.append(f'{len(failed)} of {total} views differ in pins from {release} ({", ".join(failed)})')
        if unread:
            parts.append(f'{len(unread)} of {total} views could not be compared ({", ".join(unread)})')
        last = f'liberty_compare: FAIL, {" and ".join(parts)}; largest moves: {moves}'
    else:
        last = f'liberty_compare: PASS, {total} views keep every pin of {release}; largest moves: {moves}'
    with open(os.path.join(arguments.out, 'report.txt'), 'w') as handle:
        handle.write('\n'.join(verdicts + [last]) + '\n')
    print('\n'.join(verdicts + [last]))
    return 1 if failed or unread else 0


if __name__ == '__main__':
    sys.exit(main())
