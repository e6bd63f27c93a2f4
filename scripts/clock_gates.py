#!/usr/bin/env python3
"""Table of the clock gates' branches from scripts/clock_gates.tcl's record, latest branch first.

Each row gives a gate's position, its registers' extent and their latest arrival of core_clk. A
report for the run records: it judges nothing, and fails only on a record it cannot read.
"""

import sys


def read_record(path):
    fields = {}
    tree = None
    gates = []
    ended = False
    for line in open(path):
        words = line.rstrip('\n').split('\t')
        if words[0] in ('database', 'corner', 'parasitics') and len(words) == 2:
            fields[words[0]] = words[1]
        elif words[0] == 'largest_clock_fanout' and len(words) == 3:
            fields[words[0]] = words[1]
        elif words[0] == 'tree' and len(words) == 5:
            tree = (float(words[2]), float(words[4]))
        elif words[0] == 'gate' and len(words) == 11:
            name = words[1]
            x, y, count, x0, x1, y0, y1, early, late = words[2:]
            gates.append((name, float(x), float(y), int(count), float(x0), float(x1), float(y0),
                          float(y1), float(early), float(late)))
        elif words[0] == 'ungated' and len(words) == 4:
            fields[words[0]] = (int(words[1]), float(words[2]), float(words[3]))
        elif words[0] == 'other_clocks' and len(words) == 2:
            fields[words[0]] = int(words[1])
        elif words[0] == 'end' and len(words) == 1:
            ended = True
        else:
            raise ValueError('%s: line not understood: %s' % (path, line.strip()))
    if not ended or tree is None or not gates or len(fields) != 6:
        raise ValueError('%s: record incomplete' % path)
    return fields, tree, gates


def main():
    if len(sys.argv) < 2:
        print('usage: clock_gates.py RECORD [ROWS]')
        return 2
    rows = int(sys.argv[2]) if len(sys.argv) > 2 else 12
    try:
        fields, tree, gates = read_record(sys.argv[1])
    except (OSError, ValueError) as error:
        print('FAIL clock gates: %s' % error)
        return 1
    print('%s at %s, %s' % (fields['database'], fields['corner'], fields['parasitics']))
    print('core_clk registers: earliest %.1f ps, latest %.1f ps' % tree)
    print('registers behind no gate: %d, %.1f to %.1f ps' % fields['ungated'])
    print('%-44s %14s %5s %16s %16s %15s' % ('gate', 'at (um)', 'regs', 'x extent', 'y extent',
                                            'arrival (ps)'))
    for gate in sorted(gates, key=lambda g: -g[9])[:rows]:
        name, x, y, count, x0, x1, y0, y1, early, late = gate
        print('%-44s %6.1f,%6.1f %5d %7.1f-%7.1f %7.1f-%7.1f %6.1f-%6.1f' % (
            name, x, y, count, x0, x1, y0, y1, early, late))
    tall = [g for g in gates if g[7] - g[6] > 50.0 or g[5] - g[4] > 50.0]
    print('%d gates on core_clk, %d with registers spread over more than 50 um; %d gates on other clocks'
          % (len(gates), len(tall), fields['other_clocks']))
    return 0


if __name__ == '__main__':
    sys.exit(main())
