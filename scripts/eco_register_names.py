#!/usr/bin/env python3
"""Copy of an ECO netlist in which each used spare flop carries the name of the RTL register that it implements.

The names are taken from the resynthesized netlist of the patched RTL, so they match the proof's reference.
Nothing else in the netlist changes.
"""

import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True, help='final netlist of the eco')
    parser.add_argument('--synthesized', required=True, help='netlist synthesized from the patched RTL')
    parser.add_argument('--spares', required=True, help='the eco mapping, one spare a line')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    with open(arguments.synthesized) as handle:
        synthesized = handle.read()
    with open(arguments.spares) as handle:
        rows = [row for row in csv.DictReader(line for line in handle if not line.startswith('#'))
                if row['cell'].startswith('SDFH')]
    if not rows:
        sys.exit('no spare flop in %s' % arguments.spares)

    with open(arguments.netlist) as handle:
        text = handle.read()
    for row in rows:
        found = re.findall(r'\\(' + re.escape(row['signal']) + r'\$\S*) ', synthesized)
        if len(found) != 1:
            sys.exit('%s names %d registers of %s' % (row['signal'], len(found), arguments.synthesized))
        pattern = r'(\bSDFHx\d+_ASAP7_75t_[A-Z]+ )' + re.escape(row['instance']) + r' '
        text, count = re.subn(pattern, lambda match: match.group(1) + '\\' + found[0] + ' ', text)
        if count != 1:
            sys.exit('spare flop %s found %d times in %s' % (row['instance'], count, arguments.netlist))
        print('%s as %s' % (row['instance'], found[0]))

    with open(arguments.out, 'w') as handle:
        handle.write(text)


if __name__ == '__main__':
    main()
