#!/usr/bin/env python3
"""Where the power of one level goes, read from its sign-off folder and layout."""

import argparse
import hashlib
import json
import os
import re
import statistics
import sys
import tomllib
from collections import defaultdict

# Units of each level by instance name, and the units that own its ports.
# Every build has the same units, and a suffix of the level's name names the
# build (ssm_slice_s64 is the slice of the 64-service build).
LEVELS = {
    'ssm_slice': {
        'units': {
            'u_ingress': 'ssm_ingress',
            'u_buffer': 'ssm_buffer',
            'u_calendar': 'ssm_calendar',
            'u_engine': 'ssm_engine',
            'u_cfg': 'ssm_slice_cfg',
            'u_client_feed': 'ssm_client_feed',
            'u_return_feed': 'ssm_return_feed',
        },
        'ports': [
            (r'^cli_', 'ssm_client_feed'),
            (r'^sub_', 'ssm_return_feed'),
            (r'^(creq|crsp)_', 'ssm_slice_cfg'),
        ],
        'data_words': 'window_data_words',
        'slices': 1,
    },
    'icefall_ssm': {
        'units': {
            'u_reset_sync': 'ssm_reset_sync',
            'u_sequencer': 'ssm_sequencer',
            'u_assembler': 'ssm_assembler',
            'u_cfg_decoder': 'ssm_cfg_decoder',
            **{f'u_client{k}': 'ssm_client_port' for k in range(8)},
        },
        'ports': [],
        'data_words': 'window_words',
        'slices': 8,
    },
}

SPARE = 'spare cells'
UNATTRIBUTED = 'unattributed'

# The specification's average: 1,024 words per slice in a multiframe of 3,400 cycles
SPEC_WORDS_PER_CYCLE = 1024 / 3400

# The enable that goes with each memory clock pin
MACRO_ENABLES = {'clk': 'ce_in', 'rclk': 'ren_in', 'wclk': 'wen_in'}

QUIET_THRESHOLD = 0.02
QUIET_LOOSE = 0.10
SLACK_MARGIN_NS = 0.100
FULL_CLOCK = 0.99

SEQUENTIAL = re.compile(r'^(DFF|SDF|DHL|DLL|ASYNC_DFF)')
GATE = re.compile(r'^ICG')
PHYSICAL = re.compile(r'^(FILLER|TAPCELL|DECAP)')
CELL_NAME = re.compile(r'^(?P<family>[A-Z0-9_]+?)x(?P<drive>p\d+|\d+(?:p\d+)?)(?P<variant>[A-Za-z]*)'
                       r'_ASAP7_75t_(?P<vt>SL|L|R)$')
VT_NAMES = {'L': 'LVT', 'SL': 'SLVT', 'R': 'RVT'}


class StudyError(Exception):
    pass


def unescape(text):
    return re.sub(r'\\(.)', r'\1', text)


def need(path, what):
    if not os.path.isfile(path):
        raise StudyError(f'{what} {path} is missing')
    return path


def mw(watts):
    return watts * 1e3


# Readers

def read_report(path):
    with open(need(path, 'report')) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise StudyError(f'{path}: {error}') from None
    check = report.get('checks', {}).get('power')
    if not check:
        raise StudyError(f'{path}: no power check')
    if check.get('status') != 'pass':
        raise StudyError(f'{path}: the power check ended {check.get("status")}')
    figures = {}
    for name in ('power_mw', 'internal_power_mw', 'switching_power_mw', 'leakage_power_mw', 'clock_power_mw',
                 'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw', 'workload_ns'):
        entry = check.get('figures', {}).get(name)
        if not isinstance(entry, dict) or not isinstance(entry.get('value'), (int, float)):
            raise StudyError(f'{path}: no figure {name} in the power check')
        figures[name] = float(entry['value'])
    total = next((item['text'] for item in check.get('items', []) if item.get('name') == 'total'), '')
    match = re.search(r'on the run (\S+), mode (\S+), corner (\S+)$', total)
    if not match:
        raise StudyError(f'{path}: the power check names no run, mode and corner')
    slack = report.get('figures', {}).get('setup_slack_func_SS_ns')
    return {'figures': figures, 'run': match[1], 'mode': match[2], 'corner': match[3],
            'notes': check.get('notes', []), 'setup_slack_ns': slack, 'inputs': report.get('inputs', {})}


def read_instances(path):
    instances = {}
    with open(need(path, 'instance table')) as handle:
        header = handle.readline().rstrip('\n')
        if header != 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w':
            raise StudyError(f'{path} line 1: not the instance table header')
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                raise StudyError(f'{path} line {number}: {len(fields)} fields, 6 expected')
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise StudyError(f'{path} line {number}: a power that is not a number') from None
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise StudyError(f'{path} line {number}: the total is not the sum of its parts')
            instances[fields[0]] = (fields[1], *values)
    if not instances:
        raise StudyError(f'{path}: no instances')
    return instances


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(need(path, 'activity')) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip('\n')
            if line.startswith('foreach '):
                break
            match = pattern.match(line)
            if not match:
                raise StudyError(f'{path} line {number}: not an activity line')
            try:
                activity[unescape(match[1])] = (float(match[2]), float(match[3]))
            except ValueError:
                raise StudyError(f'{path} line {number}: an activity that is not a number') from None
    if not activity:
        raise StudyError(f'{path}: no activity')
    return activity


def read_figures(path):
    figures = {}
    with open(need(path, 'bench log')) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('FIGURE '):
                continue
            fields = line.split()
            if len(fields) != 3:
                raise StudyError(f'{path} line {number}: a FIGURE line without one name and one value')
            try:
                figures[fields[1]] = float(fields[2])
            except ValueError:
                raise StudyError(f'{path} line {number}: FIGURE {fields[1]} is not a number') from None
    return figures


def read_lefs(paths):
    cells = {}
    for path in paths:
        current = pin = None
        with open(need(path, 'LEF')) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    current = cells[words[1]] = {'class': '', 'size': (0.0, 0.0), 'pins': {}}
                elif current is None:
                    continue
                elif words[0] == 'CLASS' and pin is None:
                    current['class'] = words[1]
                elif words[0] == 'SIZE' and len(words) >= 4:
                    current['size'] = (float(words[1]), float(words[3]))
                elif words[0] == 'PIN':
                    pin = words[1]
                elif words[0] == 'DIRECTION' and pin is not None:
                    current['pins'][pin] = words[1]
                elif words[0] == 'END' and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] in cells:
                        current = pin = None
    return cells


def read_def(path):
    components = {}
    ports = {}
    nets = []
    section = None
    statement = None
    connecting = False
    with open(need(path, 'layout')) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped:
                continue
            head = stripped.split(None, 1)[0]
            if head in ('COMPONENTS', 'PINS', 'NETS') and section is None:
                section = head
                continue
            if head == 'END' and stripped.split()[1:2] == [section]:
                section = None
                continue
            if section == 'COMPONENTS' and head == '-':
                words = stripped.split()
                components[unescape(words[1])] = words[2]
            elif section == 'PINS':
                statement = (statement + ' ' + stripped) if head != '-' else stripped
                if stripped.endswith(';'):
                    match = re.match(r'- (\S+) .*\+ DIRECTION (\w+)', statement)
                    if not match:
                        raise StudyError(f'{path} line {number}: a pin without a direction')
                    ports[unescape(match[1])] = match[2]
                    statement = None
            elif section == 'NETS':
                if head == '-':
                    name, _, rest = stripped[2:].partition(' ')
                    nets.append((unescape(name), []))
                    connecting = True
                else:
                    rest = stripped
                if not connecting:
                    continue
                plus = re.search(r'(^|\s)[+;]', rest)
                if plus:
                    rest = rest[:plus.start()]
                    connecting = False
                for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', rest):
                    nets[-1][1].append((unescape(inst), unescape(pin)))
    if not components or not nets:
        raise StudyError(f'{path}: no components or nets')
    return components, ports, nets


def read_slack(path):
    slack = {}
    with open(need(path, 'slack table')) as handle:
        first = handle.readline()
        header = handle.readline().rstrip('\n')
        if not first.startswith('# ') or header != 'instance\tcell\tslack_ns':
            raise StudyError(f'{path}: not a slack table')
        for number, line in enumerate(handle, 3):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 3:
                raise StudyError(f'{path} line {number}: {len(fields)} fields, 3 expected')
            try:
                slack[fields[0]] = None if fields[2] == 'none' else float(fields[2])
            except ValueError:
                raise StudyError(f'{path} line {number}: a slack that is not a number') from None
    return first[2:].strip(), slack


def liberty_groups(text):
    """Nested groups of a Liberty file as (kind, name, attributes, children)."""
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    tokens = re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(([^)]*)\)\s*;?', text)
    root = ('root', '', {}, [])
    stack = [root]
    for token in tokens:
        if token[1]:
            group = (token[1], token[2].strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token[0] == '}':
            if len(stack) == 1:
                raise StudyError('unbalanced braces')
            stack.pop()
        elif token[3]:
            stack[-1][2][token[3]] = token[4].strip().strip('"')
        else:
            stack[-1][2].setdefault(token[5], []).append(token[6])
    if len(stack) != 1:
        raise StudyError('unbalanced braces')
    return root


def read_macro_liberty(path):
    with open(need(path, 'macro Liberty')) as handle:
        try:
            root = liberty_groups(handle.read())
        except StudyError as error:
            raise StudyError(f'{path}: {error}') from None
    cells = {}
    for library in root[3]:
        # Internal energy is in capacitance times voltage squared.
        load = library[2].get('capacitive_load_unit', ['1,pf'])[0].split(',')
        volts = re.match(r'\s*"?([0-9.]+)\s*(m?V)', library[2].get('voltage_unit', '1V'))
        if len(load) != 2 or load[1].strip().lower() not in ('pf', 'ff') or not volts:
            raise StudyError(f'{path}: units it does not state plainly')
        farads = float(load[0]) * (1e-12 if load[1].strip().lower() == 'pf' else 1e-15)
        voltage = float(volts[1]) * (1e-3 if volts[2] == 'mV' else 1.0)
        for cell in (group for group in library[3] if group[0] == 'cell'):
            pins = {}
            for pin in (group for group in cell[3] if group[0] in ('pin', 'bus')):
                energies = []
                conditions = {}
                for power in (group for group in pin[3] if group[0] == 'internal_power'):
                    values = []
                    for table in power[3]:
                        for row in table[2].get('values', []):
                            values += [float(value) for value in re.findall(r'[-+0-9.eE]+', row)]
                    if values:
                        energies.append(statistics.mean(values))
                        if power[2].get('when'):
                            conditions[power[2]['when']] = tuple(values)
                pins[pin[1]] = {
                    'direction': pin[2].get('direction', ''),
                    'clock': pin[2].get('clock', '') == 'true',
                    'energy': statistics.mean(energies) if energies else 0.0,
                    'when': sorted(conditions),
                    'conditional': len(set(conditions.values())) > 1,
                }
            cells[cell[1]] = {'pins': pins, 'leakage_uw': float(cell[2].get('cell_leakage_power', 0)),
                              'energy_j': farads * voltage ** 2}
    return cells


# Netlist

class Netlist:
    def __init__(self, components, ports, nets, lefs):
        self.cell = {}
        self.kind = {}
        for name, cell in components.items():
            lef = lefs.get(cell)
            if lef is None:
                raise StudyError(f'the layout uses {cell}, which no LEF defines')
            if PHYSICAL.match(cell):
                continue
            self.cell[name] = cell
            if lef['class'] == 'BLOCK':
                self.kind[name] = 'macro'
            elif GATE.match(cell):
                self.kind[name] = 'gate'
            elif SEQUENTIAL.match(cell):
                self.kind[name] = 'sequential'
            else:
                self.kind[name] = 'combinational'
        self.driver = {}
        self.loads = defaultdict(list)
        self.pins = defaultdict(dict)
        for net, connections in nets:
            for inst, pin in connections:
                if inst == 'PIN':
                    if ports.get(pin) == 'INPUT':
                        self.driver[net] = ('PIN', pin)
                    else:
                        self.loads[net].append(('PIN', pin))
                    continue
                if inst not in self.cell:
                    continue
                direction = lefs[self.cell[inst]]['pins'].get(pin)
                if direction is None:
                    raise StudyError(f'{inst} pin {pin}: {self.cell[inst]} has no such pin in its LEF')
                self.pins[inst][pin] = net
                if direction == 'OUTPUT':
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.directions = {cell: lef['pins'] for cell, lef in lefs.items()}

    def outputs(self, inst):
        pins = self.directions[self.cell[inst]]
        return [net for pin, net in self.pins[inst].items() if pins.get(pin) == 'OUTPUT']

    def inputs(self, inst):
        pins = self.directions[self.cell[inst]]
        return [net for pin, net in self.pins[inst].items() if pins.get(pin) != 'OUTPUT']

    def clock_network(self, port):
        """Cells that carry the clock, and the clock nets."""
        net = next((net for net, driver in self.driver.items() if driver == ('PIN', port)), None)
        if net is None:
            raise StudyError(f'the layout has no net on the clock port {port}')
        tree, nets = set(), {net}
        queue = [net]
        while queue:
            for inst, pin in self.loads[queue.pop()]:
                if inst == 'PIN':
                    continue
                kind = self.kind[inst]
                if kind in ('sequential', 'macro') or (kind == 'gate' and pin != 'CLK') or inst in tree:
                    continue
                tree.add(inst)
                for output in self.outputs(inst):
                    if output not in nets:
                        nets.add(output)
                        queue.append(output)
        return tree, nets


LEVEL_NAME = re.compile(r'(ssm_slice|icefall_ssm)(?:_[a-z0-9]+)?')


def level_name(name):
    if not LEVEL_NAME.fullmatch(name):
        raise argparse.ArgumentTypeError(f'{name} is neither a slice nor a top of any build')
    return name


def unit_of(name, level):
    if name.startswith('spare_'):
        return SPARE
    head = name.split('.', 1)[0]
    if '.' in name or head in level['units']:
        return level['units'].get(head)
    return None


def port_unit(port, level):
    return next((unit for pattern, unit in level['ports'] if re.match(pattern, port)), level['own'])


def attribute(netlist, level):
    """Split every unnamed cell among units.

    A load that is a named register, macro or cell counts for its unit, and a
    load that is another unnamed cell counts with that cell's split. Cells
    whose loads are only ports or hardened-block pins take the split of
    their drivers instead, and cells that reach neither named cells forward
    nor backward go to the unit that owns the ports they connect, or to the
    level's own logic where they connect hardened blocks.
    """
    named = {inst: unit_of(inst, level) for inst in netlist.cell}
    blocks = {inst for inst, kind in netlist.kind.items() if kind == 'macro' and named[inst] is None}
    forward, backward, split = {}, {}, {}

    def mix(parts):
        total = defaultdict(float)
        for part in parts:
            for unit, share in part.items():
                total[unit] += share / len(parts)
        return dict(total)

    def walk(start, memo, neighbours, settled=None):
        memo[start] = None
        stack = [(start, iter(neighbours(start)), [])]
        while stack:
            inst, pending, parts = stack[-1]
            step = next(pending, None)
            if step is None:
                stack.pop()
                memo[inst] = mix(parts) if parts else {}
                if stack and memo[inst]:
                    stack[-1][2].append(memo[inst])
                continue
            if named.get(step) is not None:
                parts.append({named[step]: 1.0})
            elif step in blocks or step not in netlist.cell:
                continue
            elif settled is not None and settled.get(step):
                parts.append(settled[step])
            elif step in memo:
                if memo[step]:
                    parts.append(memo[step])
            else:
                memo[step] = None
                stack.append((step, iter(neighbours(step)), []))
        return memo[start]

    def fanout(inst):
        return [load for net in netlist.outputs(inst) for load, _ in netlist.loads[net] if load != 'PIN']

    def fanin(inst):
        return [netlist.driver[net][0] for net in netlist.inputs(inst)
                if net in netlist.driver and netlist.driver[net][0] != 'PIN']

    def ports_reached(inst):
        seen, queue, found = {inst}, [inst], []
        while queue:
            current = queue.pop()
            for net in netlist.outputs(current) + netlist.inputs(current):
                ends = netlist.loads[net] + ([netlist.driver[net]] if net in netlist.driver else [])
                for other, pin in ends:
                    if other == 'PIN':
                        found.append(port_unit(pin, level))
                    elif other in blocks:
                        found.append(level['own'])
                    elif other not in seen and named.get(other) is None and other not in blocks:
                        seen.add(other)
                        queue.append(other)
        return found

    for inst in netlist.cell:
        if named[inst] is not None:
            split[inst] = {named[inst]: 1.0}
            continue
        if inst in blocks:
            continue
        parts = forward[inst] if inst in forward else walk(inst, forward, fanout)
        if not parts:
            parts = backward[inst] if inst in backward else walk(inst, backward, fanin, forward)
        if not parts:
            reached = ports_reached(inst)
            parts = mix([{unit: 1.0} for unit in reached]) if reached else {UNATTRIBUTED: 1.0}
        split[inst] = parts
    return split


# Tables

class Report:
    def __init__(self, source):
        self.source = source
        self.lines = []
        self.tables = 0

    def text(self, *lines):
        self.lines += list(lines)

    def table(self, title, headers, rows, notes=()):
        self.tables += 1
        cells = [[str(value) for value in row] for row in [headers] + rows]
        widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
        self.lines += ['', f'{self.tables}. {title}', f'   source: {self.source}', '']
        for index, row in enumerate(cells):
            line = '   ' + '  '.join(value.ljust(widths[column]) if column == 0 else value.rjust(widths[column])
                                     for column, value in enumerate(row))
            self.lines.append(line.rstrip())
            if index == 0:
                self.lines.append('   ' + '  '.join('-' * width for width in widths))
        self.lines += [''] + [f'   {note}' for note in notes]


def f3(value):
    return f'{value:.3f}'


def percent(part, whole):
    return f'{100 * part / whole:.1f}%' if whole else '-'


def near(printed, value):
    # The power check prints its times to six significant digits.
    return abs(printed - value) <= max(0.01, 1e-5 * abs(value))


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)]


def drive_value(token):
    return float(token.replace('p', '.')) if not token.startswith('p') else float('0.' + token[1:])


# Study

def study(args):
    level = dict(LEVELS[LEVEL_NAME.fullmatch(args.level)[1]], own=f'{args.level} (own)')
    report = read_report(os.path.join(args.signoff, 'report.json'))
    figures = report['figures']
    instances = read_instances(os.path.join(args.signoff, 'power', 'instances.tsv'))
    activity = read_activity(os.path.join(args.signoff, 'activity', 'activity.tcl'))
    # The netlist run that gave the activity prints the same FIGURE lines as
    # the bench's own run, and where both are there the window and the words
    # that it carries must agree. Gate runs reseed the bench's random
    # numbers, so the client offers (window_client_*) may differ in detail,
    # and the netlist run's figures are the ones the power was taken on.
    logs = [path for path in (os.path.join(args.signoff, 'activity', 'run.log'),
                              os.path.join(args.signoff, 'bench', f'run.{report["run"]}.log')) if os.path.isfile(path)]
    if not logs:
        raise StudyError(f'{args.signoff}: no log of the run {report["run"]} (activity/run.log, bench/)')
    bench_log = logs[0]
    bench = read_figures(bench_log)
    for other in logs[1:]:
        figures_other = read_figures(other)
        for name in sorted(set(bench) | set(figures_other)):
            if (name.startswith('window_') and not name.startswith('window_client_')
                    and bench.get(name) != figures_other.get(name)):
                raise StudyError(f'FIGURE {name} is {bench.get(name, "missing")} in {bench_log} and '
                                 f'{figures_other.get(name, "missing")} in {other}')
    lefs = read_lefs(args.lef)
    layout_def = os.path.join(args.layout, f'{args.level}.def')
    components, ports, nets = read_def(layout_def)
    read = [digest for path, digest in report['inputs'].items() if path.endswith(f'/{args.level}.def')]
    if read:
        with open(layout_def, 'rb') as handle:
            if hashlib.sha256(handle.read()).hexdigest() not in read:
                raise StudyError(f'{layout_def} is not the layout that the sign-off read')
    netlist = Netlist(components, ports, nets, lefs)
    slack_header, slack = read_slack(args.slack)
    limits = {}
    if args.limits:
        with open(need(args.limits, 'limits'), 'rb') as handle:
            limits = tomllib.load(handle).get('power', {}).get('macro_mw', {})
    libraries = {}
    power_dir = os.path.join(args.signoff, 'power')
    for name in sorted(os.listdir(power_dir)):
        if re.match(r'macro\d+\.lib$', name):
            libraries.update(read_macro_liberty(os.path.join(power_dir, name)))

    # The layout and the power table must hold the same cells.
    listed = {name for name, row in instances.items() if not PHYSICAL.match(row[0])}
    if listed != set(netlist.cell):
        missing = sorted(listed - set(netlist.cell))[:3]
        extra = sorted(set(netlist.cell) - listed)[:3]
        raise StudyError(f'the layout and power/instances.tsv hold different cells '
                         f'(only in the table: {missing}, only in the layout: {extra})')
    for name, cell in netlist.cell.items():
        if instances[name][0] != cell:
            raise StudyError(f'{name} is {cell} in the layout and {instances[name][0]} in power/instances.tsv')
    if set(slack) != set(netlist.cell):
        raise StudyError(f'{args.slack} and the layout hold different cells')

    # Power interval
    length = figures['workload_ns']
    counted = None
    for note in report['notes']:
        match = re.search(r'activity is counted from ([0-9.]+) to ([0-9.]+) ns of the run\'s ([0-9.]+)', note)
        if match:
            counted = tuple(float(value) for value in match.groups())
    if args.window == 'figures':
        for name in ('window_start_ns', 'window_end_ns'):
            if name not in bench:
                raise StudyError(f'{bench_log}: no FIGURE {name}')
        window = bench['window_end_ns'] - bench['window_start_ns']
        if abs(window - length) > max(1.0, 1e-3 * length):
            raise StudyError(f'the power covers {length:.1f} ns, and the window of {bench_log} '
                             f'is {window:.1f} ns long')
        if counted and not (near(counted[0], bench['window_start_ns']) and near(counted[1], bench['window_end_ns'])):
            raise StudyError(f'the power check counts {counted[0]} to {counted[1]} ns, and the window of '
                             f'{bench_log} is {bench["window_start_ns"]} to {bench["window_end_ns"]} ns')
        interval = (f'the window {bench["window_start_ns"]:.1f} to {bench["window_end_ns"]:.1f} ns '
                    f'({length:.1f} ns)')
        where = 'in the window'
    else:
        if counted and not (near(counted[0], bench.get('run_start_ns', 0.0))
                            and near(counted[1], bench.get('run_end_ns', counted[2]))):
            raise StudyError(f'the power check counts {counted[0]} to {counted[1]} ns of the run\'s {counted[2]}, '
                             'not the whole run')
        interval = f'the whole run ({length:.1f} ns)'
        where = 'in the whole run'

    # Clock
    clock_rate = activity.get(args.clock)
    if clock_rate is None or clock_rate[0] <= 0:
        raise StudyError(f'activity/activity.tcl: no activity on the clock port {args.clock}')
    clock_rate = clock_rate[0]
    frequency = clock_rate / 2
    tree, clock_nets = netlist.clock_network(args.clock)

    def group_of(name):
        kind = netlist.kind[name]
        return 'clock tree' if name in tree or kind == 'gate' else 'macros' if kind == 'macro' else kind

    def power(name):
        return instances[name][1:]

    def pin_rate(inst, pin):
        value = activity.get(f'{inst}.{pin}')
        if value is None:
            raise StudyError(f'activity/activity.tcl: no activity on {inst}.{pin}')
        return value

    # Hardened blocks and macro adders
    blocks_power = {}
    for note in report['notes']:
        for name, value in re.findall(r'each (\S+) counts with the ([0-9.]+) mW of its own run', note):
            blocks_power[name] = float(value)
    block_reports = dict(entry.split('=', 1) for entry in args.block_report)
    for name, path in block_reports.items():
        figure = read_report(path)['figures']['power_mw']
        if name not in blocks_power:
            said = next((note for note in report['notes'] if name in note), 'nothing')
            raise StudyError(f'the power check does not count {name} with the {figure:.2f} mW of its own run in {path}; '
                             f'it says: {said}')
        if abs(round(figure, 2) - blocks_power[name]) > 0.006:
            raise StudyError(f'{path} gives {figure:.2f} mW, and the power check counts {blocks_power[name]} mW')
        blocks_power[name] = figure

    # Classes
    classes = {'clock tree': [0.0] * 4, 'sequential': [0.0] * 4, 'combinational': [0.0] * 4, 'macros': [0.0] * 4}
    counts = defaultdict(int)
    for name, kind in netlist.kind.items():
        group = group_of(name)
        counts[group] += 1
        for index, value in enumerate(power(name)):
            classes[group][index] += mw(value)
    macro_cells = defaultdict(int)
    for name, kind in netlist.kind.items():
        if kind == 'macro':
            macro_cells[netlist.cell[name]] += 1
    adders = {cell: limits.get(cell, 0.0) * count for cell, count in macro_cells.items()}
    hardened = {cell: (count, blocks_power[cell]) for cell, count in macro_cells.items() if cell in blocks_power}
    for name, kind in netlist.kind.items():
        cell = netlist.cell[name]
        if kind == 'macro' and not power(name)[3] and cell not in hardened and not adders[cell]:
            said = next((note for note in report['notes'] if cell in note), 'nothing')
            raise StudyError(f'{name} ({cell}) counts with no power: power/instances.tsv gives none, and the power '
                             f'check says: {said}')
    added = sum(adders.values()) + sum(count * value for count, value in hardened.values())
    expected = {
        'clock_power_mw': classes['clock tree'][3],
        'sequential_power_mw': classes['sequential'][3],
        'combinational_power_mw': classes['combinational'][3],
        'macro_power_mw': classes['macros'][3] + added,
        'internal_power_mw': sum(row[0] for row in classes.values()),
        'switching_power_mw': sum(row[1] for row in classes.values()),
        'leakage_power_mw': sum(row[2] for row in classes.values()),
        'power_mw': sum(row[3] for row in classes.values()) + added,
    }
    for name, value in expected.items():
        if abs(value - figures[name]) > max(1e-3, 5e-3 * abs(figures[name])):
            raise StudyError(f'{name}: the cells give {value:.4f} mW and report.json {figures[name]:.4f} mW')
    total = figures['power_mw']

    out = Report(args.signoff)
    out.text(f'Power study of {args.level}', '',
             f'sign-off folder: {args.signoff}', f'layout: {args.layout}',
             f'power: {total:.2f} mW over {interval}, run {report["run"]}, mode {report["mode"]}, '
             f'corner {report["corner"]}',
             f'clock: {args.clock} at {frequency / 1e9:.4f} GHz in the run')

    rows = []
    for group, values in classes.items():
        rows.append([group, counts[group], f3(values[0]), f3(values[1]), f3(values[2]), f3(values[3]),
                     percent(values[3], total)])
    for cell, value in sorted(adders.items()):
        if value:
            rows.append([f'{cell} budget added', macro_cells[cell], '-', '-', '-', f3(value), percent(value, total)])
    for cell, (count, value) in sorted(hardened.items()):
        rows.append([f'{cell} (own run)', count, '-', '-', '-', f3(count * value), percent(count * value, total)])
    rows.append(['total', sum(counts.values()), f3(figures['internal_power_mw']), f3(figures['switching_power_mw']),
                 f3(figures['leakage_power_mw']), f3(total), '100.0%'])
    notes = ['The clock tree holds every cell that carries the clock, clock gates included.',
             'Leakage is part of each class and is split by threshold voltage in the leakage table.']
    if sum(adders.values()):
        notes.append('The sign-off adds power.macro_mw of the level\'s limits to every macro, on top of its '
                     'Liberty power (see the macro table).')
    if hardened:
        notes.append('Each hardened block counts with the power of its own sign-off run, and its cells are not '
                     'in this table.')
    out.table(f'Power by class, mW {where}', ['class', 'cells', 'internal', 'switching', 'leakage', 'total', 'share'],
              rows, notes)

    # Units
    split = attribute(netlist, level)
    unit_rows = defaultdict(lambda: [0.0] * 6)
    for name, parts in split.items():
        column = ['clock tree', 'sequential', 'combinational', 'macros'].index(group_of(name))
        for unit, share in parts.items():
            unit_rows[unit][column] += share * mw(power(name)[3])
            unit_rows[unit][4] += share * mw(power(name)[3])
            if unit_of(name, level) is None:
                unit_rows[unit][5] += share * mw(power(name)[3])
    order = sorted(set(level['units'].values())) + [level['own'], SPARE, UNATTRIBUTED]
    rows = []
    for unit in order + sorted(set(unit_rows) - set(order)):
        values = unit_rows.get(unit, [0.0] * 6)
        rows.append([unit, f3(values[0]), f3(values[1]), f3(values[2]), f3(values[3]), f3(values[4]),
                     f3(values[5]), percent(values[4], total)])
    for cell, (count, value) in sorted(hardened.items()):
        rows.append([f'{cell} x{count} (hardened)', '-', '-', '-', f3(count * value), f3(count * value), '-',
                     percent(count * value, total)])
    if sum(adders.values()):
        rows.append(['macro budget added', '-', '-', '-', f3(sum(adders.values())), f3(sum(adders.values())), '-',
                     percent(sum(adders.values()), total)])
    unattributed = unit_rows.get(UNATTRIBUTED, [0.0] * 6)[4]
    by_rule = sum(values[5] for values in unit_rows.values())
    sums = [sum(values[index] for values in unit_rows.values()) for index in range(6)]
    sums[3] += added
    sums[4] += added
    rows.append(['total', *[f3(value) for value in sums], percent(sums[4], total)])
    out.table(f'Power by unit, mW {where}',
              ['unit', 'clock tree', 'sequential', 'combinational', 'macros', 'total', 'by rule', 'share'], rows,
              ['Cells keep their unit from their instance name. Cells that synthesis flattened or layout added '
               '(_N_, rebuffer, hold, port and',
               'clock buffers) are split among units in proportion to their loads: a load on a named cell counts '
               'for that unit, a load on',
               'another unnamed cell counts with that cell\'s split. Cells that drive only ports or hardened blocks '
               'take their drivers\' split,',
               'and cells that reach no named cell either way go to the unit that owns the ports they connect, or '
               'to the level\'s own logic',
               'where they connect hardened blocks. "by rule" is the part so placed.',
               f'Placed by rule: {by_rule:.3f} mW ({percent(by_rule, total)}); not attributed: {unattributed:.3f} mW '
               f'({percent(unattributed, total)}).'])

    # Clock tree
    flops = [name for name, kind in netlist.kind.items() if kind == 'sequential']
    clock_pin = {}
    energy = {}
    for name in flops:
        net = netlist.pins[name].get('CLK')
        rate = pin_rate(name, 'CLK')[0] / 2 if net in clock_nets else 0.0
        clock_pin[name] = rate
    per_master = defaultdict(list)
    bound = defaultdict(list)
    for name in flops:
        rate = clock_pin[name]
        if rate <= 0:
            continue
        data = sum(pin_rate(name, pin)[0] for pin in netlist.pins[name] if pin != 'CLK')
        value = power(name)[0] / rate
        bound[netlist.cell[name]].append(value)
        if data == 0 and rate >= FULL_CLOCK * frequency:
            per_master[netlist.cell[name]].append(value)
    estimated = set()
    for master, values in bound.items():
        if per_master[master]:
            energy[master] = statistics.median(per_master[master])
        else:
            energy[master] = min(values)
            estimated.add(master)
    flop_clock = {name: min(power(name)[0], energy.get(netlist.cell[name], 0.0) * clock_pin[name]) for name in flops}

    macro_clock = {}
    macro_idle = {}
    macro_access = {}
    for name, kind in netlist.kind.items():
        if kind != 'macro' or netlist.cell[name] not in libraries or netlist.cell[name] in hardened:
            continue
        pins = libraries[netlist.cell[name]]['pins']
        clocked = idle = 0.0
        for pin in netlist.pins[name]:
            entry = pins.get(pin.split('[')[0])
            if entry is not None and entry['clock']:
                value = entry['energy'] * libraries[netlist.cell[name]]['energy_j'] * pin_rate(name, pin)[0]
                clocked += value
                enable = MACRO_ENABLES.get(pin)
                if enable in netlist.pins[name] and idle is not None:
                    idle += value * (1 - pin_rate(name, enable)[1])
                else:
                    idle = None
        macro_idle[name] = idle
        if clocked > power(name)[0] * 1.001:
            raise StudyError(f'{name}: its Liberty gives the clock pins {mw(clocked):.3f} mW, more than the '
                             f'{mw(power(name)[0]):.3f} mW of internal power in power/instances.tsv')
        macro_clock[name] = clocked
        enables = {pin: pin_rate(name, pin)[1] for pin in netlist.pins[name]
                   if pin.split('[')[0] in ('ce_in', 'we_in', 'ren_in', 'wen_in')}
        macro_access[name] = enables

    buffers = [name for name in tree if netlist.kind[name] != 'gate']
    gates = [name for name, kind in netlist.kind.items() if kind == 'gate']
    rows = []
    for label, names in (('tree buffers and inverters', buffers), ('clock gates (own power)', gates)):
        values = [sum(mw(power(name)[index]) for name in names) for index in range(4)]
        rows.append([label, len(names), f3(values[0]), f3(values[1]), f3(values[2]), f3(values[3]),
                     percent(values[3], total)])
    value = sum(mw(value) for value in flop_clock.values())
    rows.append(['flop clock pins (estimated)', len(flops), f3(value), '-', '-', f3(value), percent(value, total)])
    value_macro = sum(mw(value) for value in macro_clock.values())
    rows.append(['macro clock pins (Liberty)', len(macro_clock), f3(value_macro), '-', '-', f3(value_macro),
                 percent(value_macro, total)])
    whole = classes['clock tree'][3] + value + value_macro
    rows.append(['clock in all', '-', '-', '-', '-', f3(whole), percent(whole, total)])
    notes = ['The switching power of a clock net, flop clock pins included, is counted at the buffer that drives it.',
             'A flop\'s clock-pin power is its master\'s internal energy per clock cycle, taken as the median over '
             'flops of that master',
             'whose every other pin stays still in the run, times the cycles its own clock pin sees. '
             'A macro\'s is the energy',
             'that its Liberty gives each clock edge times the clock pins\' toggle rates in the run.']
    if estimated:
        notes.append(f'No flop of {", ".join(sorted(estimated))} stays still, so its least energy per cycle '
                     'stands in (an upper bound).')
    if hardened:
        notes.append('The clock pins inside the hardened blocks are part of their own runs\' power.')
    out.table(f'Clock power, mW {where}', ['part', 'cells', 'internal', 'switching', 'leakage', 'total', 'share'],
              rows, notes)
    energy_rows = [[master, len(bound[master]), len(per_master[master]), f'{energy[master] * 1e15:.2f}',
                    'bound' if master in estimated else 'median'] for master in sorted(energy)]
    out.table('Flop clock energy by master', ['master', 'flops', 'still flops', 'fJ per cycle', 'taken as'],
              energy_rows)

    # Clock gates and flops that hold
    gate_of = {}
    for name in flops + [name for name, kind in netlist.kind.items() if kind == 'macro']:
        nets_here = [net for net in netlist.pins[name].values() if net in clock_nets]
        found = None
        for net in nets_here:
            seen = set()
            while net in netlist.driver and net not in seen:
                seen.add(net)
                inst, pin = netlist.driver[net]
                if inst == 'PIN':
                    break
                if netlist.kind[inst] == 'gate':
                    found = inst
                    break
                net = next((other for other in netlist.inputs(inst) if other in clock_nets), None)
            if found:
                break
        gate_of[name] = found
    behind = defaultdict(list)
    for name, gate in gate_of.items():
        if gate:
            behind[gate].append(name)
    leaf = {}
    for name in flops:
        net = netlist.pins[name].get('CLK')
        driver = netlist.driver.get(net, ('PIN', ''))[0]
        share = mw(power(driver)[1]) / len(netlist.loads[net]) if driver != 'PIN' else 0.0
        leaf[name] = mw(flop_clock[name]) + share
    unit_flops = defaultdict(lambda: [0, 0, 0, 0, 0.0, 0, 0.0])
    quiet = {}
    for name in flops:
        unit = max(split[name], key=split[name].get)
        row = unit_flops[unit]
        row[0] += 1
        if gate_of[name]:
            row[1] += 1
        full = clock_pin[name] >= FULL_CLOCK * frequency
        outputs = [pin for pin, net in netlist.pins[name].items()
                   if netlist.directions[netlist.cell[name]].get(pin) == 'OUTPUT']
        change = sum(pin_rate(name, pin)[0] for pin in outputs) / len(outputs) / frequency if outputs else 0.0
        if full and not gate_of[name]:
            row[2] += 1
            if change < QUIET_THRESHOLD:
                row[3] += 1
                row[4] += leaf[name]
                quiet[name] = change
            if change < QUIET_LOOSE:
                row[5] += 1
                row[6] += leaf[name]
    rows = []
    totals = [0, 0, 0, 0, 0.0, 0, 0.0]
    for unit in sorted(unit_flops):
        row = unit_flops[unit]
        totals = [a + b for a, b in zip(totals, row)]
        rows.append([unit, row[0], row[1], percent(row[1], row[0]), row[2], row[3], f3(row[4]), row[5], f3(row[6])])
    rows.append(['total', totals[0], totals[1], percent(totals[1], totals[0]), totals[2], totals[3], f3(totals[4]),
                 totals[5], f3(totals[6])])
    out.table(f'Flops behind clock gates, and flops clocked every cycle that mostly hold, {where}',
              ['unit', 'flops', 'gated', 'share', 'every cycle', f'Q < {QUIET_THRESHOLD}', 'clock mW',
               f'Q < {QUIET_LOOSE}', 'clock mW'], rows,
              [f'"every cycle" counts ungated flops whose clock pin sees at least {FULL_CLOCK:.0%} of the clock\'s '
               'cycles. "Q < x" counts those',
               'whose output changes in fewer than x of the cycles (a flop that holds in 98% of the cycles is under '
               f'{QUIET_THRESHOLD}), with the',
               'clock power they draw, which a clock gate would save in the cycles it holds the clock. That is the '
               'flop\'s clock-pin power',
               '(estimated as in the clock table) and its share of the switching power of the clock net that feeds it.',
               'A flop counts for the unit of its name, or for its largest share by the rule of the unit table.'])

    registers = defaultdict(lambda: [0, 0.0, 0.0, ''])
    for name, change in quiet.items():
        key = re.sub(r'\[\d+\]', '[*]', name.split('$')[0])
        if key.startswith('spare_'):
            key = re.sub(r'\d+', '*', key)
        row = registers[key]
        row[0] += 1
        row[1] += change
        row[2] += leaf[name]
        row[3] = max(split[name], key=split[name].get)
    rows = [[key, row[3], row[0], f'{row[1] / row[0]:.4f}', f3(row[2])]
            for key, row in sorted(registers.items(), key=lambda item: -item[1][2])[:20]]
    out.table(f'Ungated flops that change in fewer than {QUIET_THRESHOLD} of the cycles, by register (20 at most)',
              ['register', 'unit', 'flops', 'changes per cycle', 'clock mW'], rows)

    gate_rows = []
    for gate in sorted(gates, key=natural):
        enable = pin_rate(gate, 'ENA')
        pulses = pin_rate(gate, 'GCLK')[0] / clock_rate
        unit = max(split[gate], key=split[gate].get)
        macros_behind = sum(1 for name in behind[gate] if netlist.kind[name] == 'macro')
        gate_rows.append([gate, unit, len(behind[gate]) - macros_behind, macros_behind, f'{enable[1]:.4f}',
                          f'{pulses:.4f}', f'{mw(power(gate)[3]) * 1e3:.2f}'])
    duties = [float(row[4]) for row in gate_rows]
    summary = (f'Gates: {len(gates)}, enable duty {min(duties):.4f} to {max(duties):.4f}, mean '
               f'{statistics.mean(duties):.4f}' if duties else 'no clock gates')
    out.table(f'Clock gates, {where}', ['gate', 'unit', 'flops', 'macros', 'ENA duty', 'GCLK per cycle', 'own uW'],
              gate_rows,
              [summary, 'ENA duty is the share of the time that the enable is high, from the activity that the '
               'sign-off annotated.',
               'GCLK per cycle is the gated clock\'s toggle rate over the clock\'s, so 1.0 is a clock on in every '
               'cycle.'])

    # Leakage by threshold voltage
    leak = defaultdict(lambda: defaultdict(float))
    vt_count = defaultdict(int)
    for name, kind in netlist.kind.items():
        suffix = re.search(r'_ASAP7_75t_(SL|L|R)$', netlist.cell[name])
        vt = 'macro' if kind == 'macro' else VT_NAMES[suffix[1]] if suffix else 'other'
        leak[vt][group_of(name)] += mw(power(name)[2])
        vt_count[vt] += 1
    rows = []
    columns = ['clock tree', 'sequential', 'combinational', 'macros']
    for vt in sorted(leak):
        values = [leak[vt][column] for column in columns]
        rows.append([vt, vt_count[vt], percent(vt_count[vt], len(netlist.kind)),
                     *[f'{value * 1e3:.2f}' for value in values], f'{sum(values) * 1e3:.2f}',
                     percent(sum(values), figures['leakage_power_mw'])])
    out.table(f'Leakage by threshold voltage and class, uW {where}',
              ['Vt', 'cells', 'of cells', 'clock tree', 'sequential', 'combinational', 'macros', 'total', 'share'],
              rows, ['The threshold voltage is the suffix of the cell name (_L, _SL, _R). Macros have none.'])

    # Cells above the smallest drive on paths with slack
    families = defaultdict(dict)
    for cell in lefs:
        match = CELL_NAME.match(cell)
        if match:
            families[(match['family'], match['vt'])][drive_value(match['drive'])] = cell
    candidates = []
    larger = 0
    for name, kind in netlist.kind.items():
        match = CELL_NAME.match(netlist.cell[name])
        if not match or name in tree or kind in ('gate', 'macro') or name.startswith('spare_'):
            continue
        drive = drive_value(match['drive'])
        sizes = families[(match['family'], match['vt'])]
        target = sizes.get(1.0) or sizes.get(0.5)
        if drive < 2 or target is None:
            continue
        width, height = lefs[netlist.cell[name]]['size']
        if lefs[target]['size'][0] * lefs[target]['size'][1] >= width * height:
            larger += 1
            continue
        candidates.append((name, target))
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    family_rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    ranges = {'over 100 ps': 0, 'within 100 ps': 0, 'no timed path': 0, 'within 30 ps of the margin': 0}
    for name, target in candidates:
        value = slack[name]
        if value is None:
            ranges['no timed path'] += 1
            continue
        if abs(value - SLACK_MARGIN_NS) <= 0.030:
            ranges['within 30 ps of the margin'] += 1
        if value <= SLACK_MARGIN_NS:
            ranges['within 100 ps'] += 1
            continue
        ranges['over 100 ps'] += 1
        width, height = lefs[netlist.cell[name]]['size']
        area = width * height
        small = lefs[target]['size'][0] * lefs[target]['size'][1]
        internal, _, leakage, whole_power = power(name)
        saving = mw(internal + leakage) * (1 - small / area)
        origin = ('synthesis (named)' if '.' in name else 'synthesis (flattened)' if name.startswith('_') else
                  re.sub(r'[_\d]+$', '', re.match(r'[A-Za-z_]+', name)[0]) or 'other')
        for key, row in ((origin, groups[origin]), ('total', groups['total'])):
            row[0] += 1
            row[1] += area
            row[2] += area - small
            row[3] += mw(whole_power)
            row[4] += saving
        family = CELL_NAME.match(netlist.cell[name])['family']
        family_rows[(family, target)][0] += 1
        family_rows[(family, target)][1] += area - small
        family_rows[(family, target)][2] += mw(whole_power)
        family_rows[(family, target)][3] += saving
    rows = [[origin, row[0], f'{row[1]:.2f}', f'{row[2]:.2f}', f3(row[3]), f3(row[4])]
            for origin, row in sorted(groups.items(), key=lambda item: (item[0] == 'total', -item[1][3]))]
    out.table(f'Cells above the smallest drive with over {SLACK_MARGIN_NS * 1e3:.0f} ps of setup slack at SS, func',
              ['origin', 'cells', 'area um2', 'area over x1', 'power mW', 'saving mW'], rows,
              [f'Slack: {slack_header}; the sign-off\'s setup/func/SS is '
               f'{report["setup_slack_ns"]:.4f} ns.' if report['setup_slack_ns'] is not None else
               f'Slack: {slack_header}.',
               'A cell counts when it is x2 or larger and its function exists as x1 or xp5 in the same Vt, and '
               'the worst path through any of its',
               'pins has more than the margin. The clock tree and clock gates are left out. The saving takes the '
               'cell\'s internal and leakage',
               'power down by its area ratio to the smaller size (the smaller size is x1 where it exists; layout '
               'bars every xp cell).',
               *(['Hold buffers set delays, so their part is no saving without a hold check.'] if 'hold' in groups
                 else []),
               'Candidates: ' + ', '.join(f'{count} {label}' for label, count in ranges.items()) +
               f'. Left out: {larger} cells whose smaller size is not smaller in area.'])
    rows = [[f'{family} to {target}', row[0], f'{row[1]:.2f}', f3(row[2]), f3(row[3])]
            for (family, target), row in sorted(family_rows.items(), key=lambda item: -item[1][2])[:15]]
    out.table('The same cells by function, largest power first (15 at most)',
              ['function and smaller size', 'cells', 'area over x1', 'power mW', 'saving mW'], rows)

    # Workload
    if args.window == 'figures':
        words = level['data_words']
        for name in ('window_cycles', words):
            if name not in bench:
                raise StudyError(f'{bench_log}: no FIGURE {name}')
        per_cycle = bench[words] / level['slices'] / bench['window_cycles']
        rows = [[name, f'{value:g}'] for name, value in sorted(bench.items()) if name.startswith('window_')]
        rows.append(['data words a slice per cycle', f'{per_cycle:.4f}'])
        rows.append(['specification (1,024 per 3,400 cycles)', f'{SPEC_WORDS_PER_CYCLE:.4f}'])
        rows.append(['measured over specification', percent(per_cycle, SPEC_WORDS_PER_CYCLE)])
        out.table('What the workload drives in the window', ['figure', 'value'], rows,
                  [f'From the FIGURE lines of {bench_log}.',
                   'The specification averages one 32-bit word per 3.3 cycles a slice (section Multiframe and '
                   'sequencer).'])
    else:
        out.text('', 'What the workload drives: not measured, because the power covers the whole run, not a '
                 'window of FIGURE lines.')

    # Macros
    rows = []
    sums = [0.0] * 7
    for name in sorted((name for name, kind in netlist.kind.items() if kind == 'macro'), key=natural):
        cell = netlist.cell[name]
        internal, switching, leakage, whole_power = (mw(value) for value in power(name))
        if cell in hardened:
            count, value = hardened[cell]
            rows.append([name, cell, '-', '-', '-', '-', '-', '-', '-', '-', f3(value)])
            sums[6] += value
            continue
        access = ', '.join(f'{pin} {duty:.3f}' for pin, duty in sorted(macro_access.get(name, {}).items()))
        adder = limits.get(cell, 0.0)
        budget = limits.get(cell, 0.0)
        idle = macro_idle.get(name)
        rows.append([name, cell, f3(internal), f3(switching), f3(leakage), f3(mw(macro_clock.get(name, 0.0))),
                     f3(mw(idle)) if idle is not None else '-', access or '-', f3(budget), f3(adder),
                     f3(whole_power + adder)])
        for index, value in enumerate((internal, switching, leakage, mw(macro_clock.get(name, 0.0)),
                                       mw(idle or 0.0), budget, whole_power + adder)):
            sums[index] += value
    rows.append(['total', '', f3(sums[0]), f3(sums[1]), f3(sums[2]), f3(sums[3]), f3(sums[4]), '', f3(sums[5]), '-',
                 f3(sums[6])])
    notes = []
    for cell in sorted(macro_cells):
        if cell not in libraries or cell in hardened:
            continue
        pins = libraries[cell]['pins']
        clocks = [f'{pin} {entry["energy"]:.3f}' for pin, entry in sorted(pins.items()) if entry['clock']]
        others = sorted({f'{entry["energy"]:.3f}' for entry in pins.values()
                         if not entry['clock'] and entry['direction'] == 'input' and entry['energy']})
        conditioned = sorted(pin for pin, entry in pins.items() if entry['when'])
        differing = sorted(pin for pin, entry in pins.items() if entry['conditional'])
        clock_when = [when for entry in pins.values() if entry['clock'] for when in entry['when']]
        condition_text = ''
        if conditioned:
            condition_text = (f', with tables by state on {", ".join(conditioned)} that '
                              + (f'differ on {", ".join(differing)}' if differing else 'are all equal'))
        unit = {1e-12: 'pJ', 1e-15: 'fJ'}.get(libraries[cell]['energy_j'], f'x {libraries[cell]["energy_j"]:g} J')
        notes.append(f'{cell}: each clock edge costs {", ".join(clocks)} {unit}'
                     f'{" whatever the enables are" if not clock_when else ", when " + "; ".join(clock_when)}, '
                     f'and each input toggle {"/".join(others) or "nothing"} {unit}{condition_text}. '
                     f'Leakage {libraries[cell]["leakage_uw"]:.1f} uW.')
    if libraries.keys() & macro_cells.keys() - hardened.keys():
        notes += ['The enables are the share of the time each is high, and "idle clock" is the clock-pin power '
                  'paid while the enable',
                  'of that clock pin is low (ce_in for clk, ren_in for rclk, wen_in for wclk), which gating the '
                  'macro\'s clock with its enable would save.',
                  'The budget is the level\'s power.macro_mw, which holds the specification\'s figures (section '
                  'Power grid and IR drop),',
                  f'{sum(limits.get(cell, 0.0) * count for cell, count in macro_cells.items()):g} mW a slice, and '
                  'the sign-off adds it to the Liberty power of each macro, so "counted" holds both.']
    if hardened:
        notes.append('A hardened block counts with the power of its own sign-off run, which holds its own macros. '
                     'Its own line in power/instances.tsv is zero.')
    out.table(f'Macro power, mW {where}',
              ['macro', 'cell', 'internal', 'switching', 'leakage', 'clock pins', 'idle clock', 'enables', 'budget',
               'added', 'counted'], rows, notes)

    summary = f'power_study: {args.level} {total:.2f} mW {where}, {out.tables} tables, from {args.signoff}'
    out.text('', summary)
    return out, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--level', required=True, type=level_name,
                        help='ssm_slice or icefall_ssm, with the suffix of its build')
    parser.add_argument('--signoff', required=True, help='the level\'s sign-off folder')
    parser.add_argument('--layout', required=True, help='folder with the final LEVEL.def')
    parser.add_argument('--slack', required=True, help='table from power_slack.tcl')
    parser.add_argument('--lef', action='append', default=[], help='LEF of the cells, macros and blocks')
    parser.add_argument('--limits', help='the level\'s limits, for power.macro_mw')
    parser.add_argument('--block-report', action='append', default=[], help='NAME=report.json of a hardened block')
    parser.add_argument('--window', choices=['figures', 'whole'], default='figures',
                        help='figures: the power must cover the bench\'s window; whole: the whole run')
    parser.add_argument('--clock', default='clk')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    try:
        out, summary = study(args)
    except (StudyError, OSError) as error:
        print(f'power_study: FAIL, {args.level}: {error}')
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out + '.running', 'w') as handle:
        handle.write('\n'.join(out.lines) + '\n')
    os.replace(args.out + '.running', args.out)
    print(summary)
    return 0


if __name__ == '__main__':
    sys.exit(main())
