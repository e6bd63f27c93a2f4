#!/usr/bin/env python3
"""Core clock insertion delay and skew at SS and FF, and the port registers against the mean arrival."""

import argparse
import os
import statistics
import sys

import check_common

MAX_INSERTION_PS = 350.0
MAX_SKEW_PS = 80.0
MAX_PORT_OFFSET_PS = 30.0

# Two return-bus stages of 256 flops and the 64 sym_data flops at least
MIN_PORT_REGISTERS = 576
SRAM_COUNT = 8


def register_entry(words):
    if words[0] == 'register' and len(words) == 5 and words[2] in ('flop', 'port', 'sram'):
        return {'pin': words[1], 'kind': words[2], 'early': float(words[3]), 'late': float(words[4])}
    return None


def judge(registers):
    """Figures of one corner, and the faults among them."""
    ports = [register for register in registers if register['kind'] == 'port']
    srams = [register for register in registers if register['kind'] == 'sram']
    balanced = [register['late'] for register in registers if register['kind'] != 'sram']
    if len(ports) < MIN_PORT_REGISTERS or len(srams) != SRAM_COUNT or not balanced:
        return None, ['%d port registers and %d SRAMs found, expected %d or more and %d'
                      % (len(ports), len(srams), MIN_PORT_REGISTERS, SRAM_COUNT)]

    late = [register['late'] for register in registers]
    mean = statistics.fmean(balanced)
    worst_port = max(ports, key=lambda register: abs(register['late'] - mean))
    figures = {
        'insertion': max(late),
        'insertion_early': max(register['early'] for register in registers),
        'skew': max(late) - min(late),
        'mean': mean,
        'port_low': min(register['late'] for register in ports) - mean,
        'port_high': max(register['late'] for register in ports) - mean,
        'port_count': len(ports),
    }
    faults = []
    if figures['insertion'] > MAX_INSERTION_PS:
        faults.append('insertion %.1f ps' % figures['insertion'])
    if figures['skew'] > MAX_SKEW_PS:
        faults.append('skew %.1f ps' % figures['skew'])
    if abs(worst_port['late'] - mean) > MAX_PORT_OFFSET_PS:
        faults.append('port register %s at %+.1f ps of the mean' % (worst_port['pin'], worst_port['late'] - mean))
    return figures, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--database', help='layout database or DEF (default: the latest stage)')
    parser.add_argument('--run', required=True, help="the router's command line for one Tcl script")
    parser.add_argument('--out', default='build/checks/clock_report')
    parser.add_argument('--timeout', type=int, default=1800)
    args = parser.parse_args()

    database = args.database or check_common.stage_database(check_common.latest_stage() or '')
    if not database or not os.path.isfile(database):
        return check_common.verdict('clock_report', False, 'no layout database (%s)' % database)

    records, failed = check_common.timer_records('scripts/clock_report.tcl', args.run, database, args.out,
                                                 args.timeout, register_entry)
    summaries = []
    for corner, record in records.items():
        figures, faults = judge(record['entries'])
        failed += ['%s: %s' % (corner, fault) for fault in faults]
        if figures:
            summary = ('%s insertion %.1f ps (early %.1f), skew %.1f ps, %d port registers %+.1f to %+.1f ps of the mean %.1f ps'
                       % (corner, figures['insertion'], figures['insertion_early'], figures['skew'], figures['port_count'],
                          figures['port_low'], figures['port_high'], figures['mean']))
            print('clock_report: %s (%s, parasitics %s)' % (summary, database, record['parasitics']))
            summaries.append(summary)

    where = '%s, limits %.0f, %.0f and %.0f ps' % (check_common.stage_of(database), MAX_INSERTION_PS, MAX_SKEW_PS, MAX_PORT_OFFSET_PS)
    if failed:
        return check_common.verdict('clock_report', False, '%s (%s)' % ('; '.join(failed), where))
    return check_common.verdict('clock_report', True, 'core_clk %s (%s)' % ('; '.join(summaries), where))


if __name__ == '__main__':
    sys.exit(main())
