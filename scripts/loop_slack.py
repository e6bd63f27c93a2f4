#!/usr/bin/env python3
"""Synthesis's slack at the timing loop's integrator, filter output and NCO phase, which must meet."""

import argparse
import re
import sys

import check_common

ENDPOINT = re.compile(r'^Endpoint u_timing_loop\.(integ|filter_out|eta)\[(\d+)\]\S*/D, slack (-?[0-9.]+)')
REGISTERS = {'integ': 22, 'filter_out': 22, 'eta': 24}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('report', help='the loop report of synthesis')
    args = parser.parse_args()

    period = None
    slacks = {}
    for line in open(args.report):
        if line.startswith('period_ps '):
            period = float(line.split()[1])
        match = ENDPOINT.match(line)
        if match:
            slacks[(match.group(1), int(match.group(2)))] = float(match.group(3))
    if period is None:
        return check_common.verdict('loop_slack', False, '%s names no period' % args.report)

    worst = {}
    for name, width in REGISTERS.items():
        found = [slacks[(name, bit)] for bit in range(width) if (name, bit) in slacks]
        if len(found) != width:
            return check_common.verdict('loop_slack', False, '%s: %d of the %d bits of %s timed' %
                                        (args.report, len(found), width, name))
        worst[name] = min(found)
    detail = 'at %g ps, worst setup slack %s' % (period, ', '.join('%s %+.1f ps' % item for item in worst.items()))
    return check_common.verdict('loop_slack', min(worst.values()) >= 0, detail)


if __name__ == '__main__':
    sys.exit(main())
