#!/usr/bin/env python3
"""Table of an ECO release against its start (release 3.1 against 3.0 by default), in reStructuredText.

Reads, for each release: the sign-off's report.json (slacks per mode and corner, core clock arrival
and port skew, cells, area, wire length, power at TT, IR drop, and for the ECO the frozen check's
counts), our clock report's and port report's records, the log of the stage that routed last
(router violations at its end, the global route's over-capacity line) and, if given, the flow
timer's worst register-to-register paths. Fails when a figure it names is missing or a line can't
be read."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_report  # noqa: E402
import port_table  # noqa: E402


class Missing(Exception):
    pass


def figure(report, check, name):
    try:
        return report['checks'][check]['figures'][name]['value']
    except KeyError:
        raise Missing('%s: no figure %s in check %s' % (report.get('name'), name, check))


def item_text(report, check, name):
    for item in report['checks'].get(check, {}).get('items', []):
        if item['name'] == name:
            return item['text']
    raise Missing('%s: no item %s in check %s' % (report.get('name'), name, check))


def clock_figures(folder, corner):
    entries = []
    for line in open(os.path.join(folder, corner + '.tsv')):
        entry = clock_report.register_entry(line.rstrip('\n').split('\t'))
        if entry:
            entries.append(entry)
    figures, _ = clock_report.judge(entries)
    if not figures:
        raise Missing('%s/%s.tsv: no clock figures' % (folder, corner))
    return figures


def port_groups(folder):
    groups = {}
    for name in ('func_SS', 'func_FF', 'shift_SS', 'shift_FF'):
        fields, rows = port_table.read_record(os.path.join(folder, name + '.tsv'))
        for group, setup, hold in rows:
            groups[(name, group)] = (float(setup), float(hold))
    return groups


def route_figures(*logs):
    violations, overflow = None, None
    for log in logs:
        for line in open(log):
            match = re.search(r'Number of violations = (\d+)', line)
            if match:
                violations = int(match.group(1))
            match = re.search(r'GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; (.*)', line)
            if match:
                overflow = '%s edges, %s tracks (%s)' % (match.group(1), match.group(2),
                                                         'free tracks left' if 'all have free' in match.group(3) else 'some full')
    if violations is None:
        raise Missing('no router violation count in %s' % ' '.join(logs))
    return violations, overflow


def reg2reg_figures(path):
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) != 6:
            raise Missing('%s: unread line %r' % (path, line))
        figures[(words[0], words[1])] = (float(words[2]), words[4])
    if len(figures) != 4:
        raise Missing('%s: %d paths, 4 expected' % (path, len(figures)))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--reports', nargs=2, required=True, help="release 3.0's and 3.1's report.json")
    parser.add_argument('--clock', nargs=2, required=True, help='clock report folders')
    parser.add_argument('--ports', nargs=2, required=True, help='port report folders')
    parser.add_argument('--route-logs', nargs=2, required=True, help="the routing stage's log and the spare stage's log")
    parser.add_argument('--reg2reg', nargs=2, help="the flow timer's worst register-to-register paths")
    parser.add_argument('--labels', nargs=2, default=['Release 3.0', 'Release 3.1'])
    parser.add_argument('--target', default='make spare-compare')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    try:
        reports = [json.load(open(path)) for path in args.reports]
        rows = []

        def row(name, values, unit='', fmt='%.1f'):
            rows.append((name + (' (%s)' % unit if unit else ''),) + tuple(
                v if isinstance(v, str) else fmt % v for v in values))

        for mode in ('func', 'shift'):
            for corner in ('SS', 'TT', 'FF'):
                for kind in ('setup', 'hold'):
                    row('worst %s, %s, %s' % (kind, mode, corner),
                        [1000 * figure(r, 'slack', '%s_slack_%s_%s_ns' % (kind, mode, corner)) for r in reports], 'ps')
        for corner in ('SS', 'FF'):
            figs = [clock_figures(folder, corner) for folder in args.clock]
            row('core_clk insertion, %s' % corner, [f['insertion'] for f in figs], 'ps')
            row('core_clk skew, %s' % corner, [f['skew'] for f in figs], 'ps')
        for corner in ('SS', 'TT', 'FF'):
            row('core_clk mean arrival, %s' % corner,
                [1000 * figure(r, 'clocks', 'clock_arrival_core_clk_func_%s_ns' % corner) for r in reports], 'ps')
        if args.reg2reg:
            paths = [reg2reg_figures(path) for path in args.reg2reg]
            for corner in ('slow', 'fast'):
                for side, kind in (('max', 'setup'), ('min', 'hold')):
                    row('worst register-to-register %s, func, %s, flow timer' % (kind, corner),
                        ['%.1f' % p[(corner, side)][0] for p in paths], 'ps')
        ports = [port_groups(folder) for folder in args.ports]
        for key in sorted(ports[0]):
            if key not in ports[1]:
                raise Missing('port group %s %s only in %s' % (key + (args.labels[0],)))
            mode_corner, group = key
            row('port %s, %s setup / hold' % (group, mode_corner.replace('_', ', ')),
                ['%.1f / %.1f' % p[key] for p in ports], 'ps')
        row('placed cells', [figure(r, 'placement', 'placed_cells') for r in reports], fmt='%d')
        row('cell area', [figure(r, 'placement', 'cell_area_um2') for r in reports], 'um2')
        row('cell area over core area',
            [100 * figure(r, 'placement', 'cell_area_um2') / figure(r, 'placement', 'core_area_um2') for r in reports],
            '%', fmt='%.2f')
        row('wire length', [figure(r, 'routing', 'wire_length_um') for r in reports], 'um', fmt='%.0f')
        row('vias', [figure(r, 'routing', 'vias') for r in reports], fmt='%d')
        frozen = reports[1]['checks']['frozen']['figures']
        row('cells added / moved / resized / removed', ['-', '%d / %d / %d / %d' % tuple(
            frozen[k]['value'] for k in ('cells_added', 'cells_moved', 'cells_resized', 'cells_removed'))])
        row('nets rerouted', ['-', '%d' % frozen['nets_rerouted']['value']])
        row('leakage power, TT', [1000 * figure(r, 'power', 'leakage_power_mw') for r in reports], 'uW', fmt='%.1f')
        row('total power, TT, workload', [figure(r, 'power', 'power_mw') for r in reports], 'mW', fmt='%.3f')
        row('IR drop, VDD', [figure(r, 'ir', 'ir_drop_mv') for r in reports], 'mV', fmt='%.2f')
        routes = [route_figures(args.route_logs[0]), route_figures(args.route_logs[1])]
        row('global route edges over adjusted capacity', [r[1] or 'not reported by the incremental route' for r in routes])
        row('router violations at the end', [r[0] for r in routes], fmt='%d')
        row('sign-off verdict', [r['verdict'] for r in reports])
    except (Missing, OSError, ValueError, KeyError) as error:
        print('FAIL spare_compare: %s' % error)
        return 1
    head = ('Figure',) + tuple(args.labels)
    widths = [max(len(r[i]) for r in rows + [head]) for i in range(3)]
    rule = ' '.join('=' * w for w in widths)
    lines = ['.. generated by scripts/spare_compare.py (%s) from %s and %s' % ((args.target,) + tuple(args.reports)), '',
             rule, ' '.join(h.ljust(w) for h, w in zip(head, widths)), rule]
    lines += [' '.join(c.ljust(w) for c, w in zip(r, widths)).rstrip() for r in rows]
    lines.append(rule)
    with open(args.out, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    print('spare_compare: %d rows written to %s' % (len(rows), args.out))
    return 0


if __name__ == '__main__':
    sys.exit(main())
