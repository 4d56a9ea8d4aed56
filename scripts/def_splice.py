#!/usr/bin/env python3
"""Puts the routing of a metal-only change back into the patched DEF.

The patched DEF has the final connectivity and the old wiring. The routed
DEF, from the session that held every other net as special wiring, has the
new routing of the nets routed whole and of each branch net. A net routed
whole takes its new routing in place of the old; a net with a branch keeps
its old routing and gains the branch's paths. Every other line of the
patched DEF is written unchanged.
"""

import argparse
import re
import sys


def fail(message):
    sys.exit(f'def_splice: FAIL, {message}')


def net_entries(text, path):
    """Entries of the NETS section: name -> (start, end) of '- name ... ;'."""
    start = re.search(r'^NETS \d+ ;\s*$', text, re.M)
    end = re.search(r'^END NETS\s*$', text, re.M)
    if not start or not end:
        fail(f'{path} has no NETS section')
    entries = {}
    position = start.end()
    pattern = re.compile(r'^\s*- (\S+)(.*?);\s*$', re.M | re.S)
    for match in pattern.finditer(text, position, end.start()):
        name = match.group(1).replace('\\', '')
        entries[name] = (match.start(), match.end(), match.group(0))
    return entries


def routing(entry):
    """The routing of an entry, from '+ ROUTED' to before the closing ';'."""
    match = re.search(r'\+ ROUTED\b(.*?)\s*;\s*$', entry, re.S)
    return match.group(1).strip() if match else ''


def header(entry):
    """An entry up to its routing, without the closing ';'."""
    cut = entry.find('+ ROUTED')
    if cut < 0:
        return entry.rstrip().rstrip(';').rstrip()
    return entry[:cut].rstrip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--patched', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--plan', required=True, help='plan.tcl of the patch session')
    parser.add_argument('--branches', required=True, help='branch net, its net and anchor, a line each')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    patched_text = open(args.patched).read()
    routed_text = open(args.routed).read()
    plan = open(args.plan).read()
    whole_match = re.search(r'^set eco_whole \{?(.*?)\}?\s*$', plan, re.M)
    if not whole_match:
        fail(f'{args.plan} has no list of nets routed whole')
    whole = whole_match.group(1).replace('\\', '').split()
    branches = {}
    for line in open(args.branches):
        if line.strip():
            branch, net, _anchor = line.split()
            branches[branch] = net.replace('\\', '')

    patched = net_entries(patched_text, args.patched)
    routed = net_entries(routed_text, args.routed)
    replacement = {}
    for name in whole:
        if name not in patched:
            fail(f'{name} is not in {args.patched}')
        if name not in routed:
            fail(f'{name} is not in {args.routed}')
        paths = routing(routed[name][2])
        if not paths:
            fail(f'{name} has no routing in {args.routed}')
        replacement[name] = header(patched[name][2]) + '\n      + ROUTED ' + paths + ' ;'
    for branch, name in branches.items():
        if branch not in routed:
            fail(f'branch {branch} is not in {args.routed}')
        paths = routing(routed[branch][2])
        if not paths:
            fail(f'branch {branch} of {name} has no routing')
        old = routing(patched[name][2])
        if not old:
            fail(f'{name} has no routing to branch from')
        replacement[name] = header(patched[name][2]) + '\n      + ROUTED ' + old + '\n      NEW ' + paths + ' ;'

    # Vias that the new paths use must be defined in the patched DEF or the
    # technology; those the router made are copied from the routed DEF.
    defined = set(re.findall(r'^\s*- (\S+)', patched_text[patched_text.find('\nVIAS'):patched_text.find('\nEND VIAS')], re.M))
    routed_vias = {}
    block = routed_text[routed_text.find('\nVIAS'):routed_text.find('\nEND VIAS')] if '\nVIAS' in routed_text else ''
    for match in re.finditer(r'^\s*- (\S+)(.*?);\s*$', block, re.M | re.S):
        routed_vias[match.group(1)] = match.group(0)
    extra = []
    for name, text in replacement.items():
        for via in set(re.findall(r'\)\s+([A-Za-z_]\w*)\b', text)):
            if via in routed_vias and via not in defined and via not in extra:
                extra.append(via)

    pieces = []
    cursor = 0
    for name in sorted(replacement, key=lambda n: patched[n][0]):
        start, end, _ = patched[name]
        pieces.append(patched_text[cursor:start])
        pieces.append(replacement[name])
        cursor = end
    pieces.append(patched_text[cursor:])
    text = ''.join(pieces)
    if extra:
        vias = re.search(r'^VIAS (\d+) ;', text, re.M)
        if not vias:
            fail('the router made vias and the patched DEF has no VIAS section')
        count = int(vias.group(1)) + len(extra)
        text = text[:vias.start()] + f'VIAS {count} ;\n' + '\n'.join(routed_vias[v] for v in extra) + text[vias.end():]
    with open(args.output, 'w') as handle:
        handle.write(text)
    print(f'def_splice: {len(whole)} nets routed whole, {len(branches)} branches, {len(extra)} vias added, wrote {args.output}')


if __name__ == '__main__':
    main()
