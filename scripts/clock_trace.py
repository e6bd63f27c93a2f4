#!/usr/bin/env python3
"""Core clock tree of two final databases side by side, from the records of clock_trace.tcl.

Prints, for each database, the mean late arrival at the registers (SRAMs apart, as the clock report
takes it) split into cell delay and wire delay, the cells on a register's path, the arrival at the
clock gates and the delay behind them, and the tree by level: cells by master and wire length.
Fails on a record that is missing, cut short or holds a line it does not know.
"""

import argparse
import statistics
import sys


def read_record(path):
    sinks = []
    levels = []
    gates = {}
    trunk_end = None
    ended = False
    with open(path) as record:
        for number, line in enumerate(record, 1):
            words = line.rstrip('\n').split('\t')
            if words[0] in ('database', 'corner', 'parasitics', 'largest_clock_fanout', 'sinks', 'wire_length'):
                continue
            if words[0] == 'sink' and len(words) == 13:
                sinks.append({'pin': words[1], 'master': words[2], 'arrival': float(words[4]),
                              'cell': float(words[5]), 'wire': float(words[6]),
                              'gate': None if words[7] == '-' else float(words[7]), 'gate_name': words[8],
                              'leaf': words[9], 'x': float(words[10]), 'y': float(words[11]),
                              'path': words[12].split()})
            elif words[0] == 'gate' and len(words) == 6:
                gates[words[1]] = {'level': int(words[2]), 'x': float(words[3]), 'y': float(words[4]),
                                   'arrival': float(words[5])}
            elif words[0] == 'trunk_end' and len(words) == 3:
                trunk_end = (float(words[1]), float(words[2]))
            elif words[0] == 'level' and len(words) == 8:
                levels.append({'level': int(words[1]), 'nets': int(words[2]), 'wire': float(words[3]),
                               'cells': int(words[4]), 'masters': words[7]})
            elif words == ['end']:
                ended = True
            else:
                sys.exit('FAIL clock trace: %s line %d not understood: %s' % (path, number, line.strip()))
    if not ended or not sinks or not levels or not gates or trunk_end is None:
        sys.exit('FAIL clock trace: %s has no end, register, level, gate or trunk end' % path)
    for gate in gates.values():
        gate['distance'] = abs(gate['x'] - trunk_end[0]) + abs(gate['y'] - trunk_end[1])
        gate['registers'] = 0
    for sink in sinks:
        if sink['gate_name'] != '-':
            gates[sink['gate_name']]['registers'] += 1
    return sinks, levels, gates


def summary(sinks, gates):
    registers = [sink for sink in sinks if not sink['master'].startswith('fakeram')]
    gated = [sink for sink in registers if sink['gate'] is not None]
    ungated = [sink for sink in registers if sink['gate'] is None]
    mean = lambda values: statistics.fmean(values) if values else float('nan')
    rows = {
        'registers': len(registers),
        'mean arrival (ps)': mean([s['arrival'] for s in registers]),
        'cell delay (ps)': mean([s['cell'] for s in registers]),
        'wire delay (ps)': mean([s['wire'] for s in registers]),
        'cells on the path': mean([len(s['path']) for s in registers]),
        'gated registers': len(gated),
        'cells before the gate': mean([next(i for i, m in enumerate(s['path']) if m.startswith('ICG'))
                                       for s in gated]),
        'clock gates': len(gates),
        'gate distance from trunk end (um)': mean([g['distance'] for g in gates.values()]),
        'same, weighted by registers (um)': (sum(g['distance'] * g['registers'] for g in gates.values())
                                            / max(1, sum(g['registers'] for g in gates.values()))),
        'arrival at the gate (ps)': mean([s['gate'] for s in gated]),
        'gate to register (ps)': mean([s['arrival'] - s['gate'] for s in gated]),
        'gated arrival (ps)': mean([s['arrival'] for s in gated]),
        'leaf nets behind gates': len({s['leaf'] for s in gated}),
        'registers per gated leaf': len(gated) / max(1, len({s['leaf'] for s in gated})),
        'ungated registers': len(ungated),
        'leaf nets of ungated registers': len({s['leaf'] for s in ungated}),
        'cells to an ungated register': mean([len(s['path']) for s in ungated]),
        'ungated arrival (ps)': mean([s['arrival'] for s in ungated]),
    }
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('before', help='record of the first database')
    parser.add_argument('after', help='record of the second database')
    parser.add_argument('--names', nargs=2, default=['before', 'after'])
    args = parser.parse_args()
    before_sinks, before_levels, before_gates = read_record(args.before)
    after_sinks, after_levels, after_gates = read_record(args.after)

    before = summary(before_sinks, before_gates)
    after = summary(after_sinks, after_gates)
    print('%-30s %12s %12s %10s' % ('', args.names[0], args.names[1], 'change'))
    for key in before:
        print('%-30s %12.2f %12.2f %+10.2f' % (key, before[key], after[key], after[key] - before[key]))

    print()
    print('clock gates with the most registers: registers, level, arrival at the gate (ps), distance from trunk end (um)')
    for name, gates in ((args.names[0], before_gates), (args.names[1], after_gates)):
        for gate, figures in sorted(gates.items(), key=lambda item: -item[1]['registers'])[:4]:
            print('  %-12s %-45s %5d %3d %8.2f %7.1f' % (name, gate, figures['registers'], figures['level'],
                                                        figures['arrival'], figures['distance']))

    for name, levels in ((args.names[0], before_levels), (args.names[1], after_levels)):
        print()
        print('%s: level, nets driven by the level above, their wire (um), cells, masters' % name)
        for level in levels:
            print('%5d %6d %9.1f %6d  %s' % (level['level'], level['nets'], level['wire'], level['cells'],
                                            level['masters'].replace('_ASAP7_75t_L', '').replace('_ASAP7_75t_R', '')))


if __name__ == '__main__':
    main()
