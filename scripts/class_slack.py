#!/usr/bin/env python3
"""Worst setup slack and failing endpoints of core_clk by class: the timing loop's one-register
paths, then each unit."""

import argparse
import os
import re
import sys

import check_common

ENDPOINT = re.compile(r'^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$')
TIMING_LOOP = re.compile(r'^u_timing_loop\.(integ|filter_out|eta)\[')


def class_of(pin):
    if TIMING_LOOP.match(pin):
        return 'timing loop (integ, filter_out, eta)'
    return pin.split('.', 1)[0].split('/', 1)[0] if '.' in pin else 'top level'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--database', required=True)
    parser.add_argument('--run', required=True, help="the router's command line for one Tcl script")
    parser.add_argument('--out', required=True, help='folder for the report')
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    report = os.path.join(args.out, 'endpoints.txt')
    status = check_common.run_tool(args.run.split() + ['scripts/class_slack.tcl'], os.path.join(args.out, 'class_slack.log'),
                                   3600, {'CHECK_DB': args.database, 'CHECK_OUT': report})
    if status != 0 or not os.path.isfile(report):
        return check_common.verdict('class_slack', False, 'no report from %s (exit %s)' % (args.database, status))

    header = {}
    classes = {}
    for line in open(report):
        words = line.split()
        if len(words) == 2 and words[0] in ('database', 'parasitics', 'clocks'):
            header[words[0]] = words[1]
            continue
        match = ENDPOINT.match(line.strip())
        if match:
            slack = float(match.group(4))
            entry = classes.setdefault(class_of(match.group(1)), [0, 0, None])
            entry[0] += 1
            entry[1] += slack < 0
            entry[2] = slack if entry[2] is None else min(entry[2], slack)
    if not classes or len(header) != 3:
        return check_common.verdict('class_slack', False, '%s holds no endpoints or no header' % report)

    table = os.path.join(args.out, 'class_slack.rst')
    with open(table, 'w') as output:
        output.write('%s at SS, %s parasitics, %s clocks\n\n' % (header['database'], header['parasitics'], header['clocks']))
        output.write("%-40s %9s %8s %10s\n" % ("class", "end paths", "failing", "worst ps"))
        ordered = sorted(classes.items(), key=lambda item: item[1][2])
        loop = [item for item in ordered if item[0].startswith('timing loop')]
        for name, (count, failing, worst) in loop + [item for item in ordered if item not in loop]:
            output.write('%-40s %9d %8d %+10.1f\n' % (name, count, failing, worst))
    print(open(table).read(), end='')
    failing = sum(entry[1] for entry in classes.values())
    worst = min(entry[2] for entry in classes.values())
    return check_common.verdict('class_slack', True, '%d core_clk end paths, %d failing, worst %+.1f ps (%s)' %
                                (sum(entry[0] for entry in classes.values()), failing, worst, table))


if __name__ == '__main__':
    sys.exit(main())
