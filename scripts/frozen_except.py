#!/usr/bin/env python3
"""Writes the cells that an ECO stage swept into the [frozen] except list of a sign-off file.

The ECO stage lists every cell of the start layout that it removed because
nothing read it after the change (removed_cells.txt, one "name master" line
each). Only those names go under except. The list in the sign-off file lies
between two marker lines, which the script rewrites; with --check it fails
when the file differs from what it would write.
"""

import argparse
import sys

BEGIN = '# Swept cells, written by scripts/frozen_except.py from the ECO stage\'s removed_cells.txt'
END = '# End of the swept cells'


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('removed', help='removed_cells.txt of the ECO stage')
    parser.add_argument('config', help='sign-off file with the marker lines in its [frozen] table')
    parser.add_argument('--check', action='store_true')
    arguments = parser.parse_args()

    names = []
    with open(arguments.removed) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f'frozen_except: unparsed line in {arguments.removed}: {line.rstrip()}')
            names.append(fields[0])
    if not names:
        sys.exit(f'frozen_except: {arguments.removed} lists no cell')

    with open(arguments.config) as handle:
        lines = handle.read().split('\n')
    if lines.count(BEGIN) != 1 or lines.count(END) != 1:
        sys.exit(f'frozen_except: {arguments.config} needs one of each marker line')
    first, last = lines.index(BEGIN), lines.index(END)
    body = ['except = ['] + [f'    "{name}",' for name in sorted(names)] + [']']
    text = '\n'.join(lines[:first + 1] + body + lines[last:])
    current = '\n'.join(lines)
    if arguments.check:
        if text != current:
            print(f'frozen_except: FAIL, {arguments.config} does not list the {len(names)} swept cells')
            return 1
        print(f'frozen_except: PASS, {arguments.config} lists the {len(names)} swept cells')
        return 0
    with open(arguments.config, 'w') as handle:
        handle.write(text)
    print(f'frozen_except: wrote {len(names)} swept cells into {arguments.config}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
