#!/usr/bin/env python3
"""Four-state reset simulation of the RTL and of a layout netlist: no control output unknown once reset has acted,
with every clock running and with forwarded clocks idle through the core reset."""

import argparse
import glob
import json
import os
import shlex
import sys

import check_common


# Runs by the forwarded clocks that stay idle from power-up until after the core reset
RUNS = (('', 'clocks running'), ('i', 'fwd_clk_i idle'), ('q', 'fwd_clk_q idle'), ('iq', 'fwd_clk_i and fwd_clk_q idle'))


def simulate(sim, files, period, log, timeout, id_value=None, idle=''):
    plusargs = ['+period_ns=%s' % period] + (['+id_value=%s' % id_value] if id_value else []) + \
        (['+idle_clocks=%s' % idle] if idle else [])
    status = check_common.run_tool(shlex.split(sim) + ['--top', 'reset_xcheck_tb'] + files + ['scripts/reset_xcheck_tb.sv'] +
                                   plusargs, log, timeout)
    line = check_common.verdict_line(log, 'reset_xcheck')
    if status is None:
        return False, 'no end after %d s' % timeout
    if status != 0 or not line or not line.startswith('PASS'):
        return False, line.split(': ', 1)[1] if line else 'the simulator ended with %d and no verdict, see %s' % (status, log)
    return True, line.split(': ', 1)[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--design', default='design.json', help='design file, which gives the RTL files and the core period')
    parser.add_argument('--root', default='.', help="folder that holds the design file's RTL files")
    parser.add_argument('--netlist', help='layout netlist (default: written from the latest stage)')
    parser.add_argument('--no-netlist', action='store_true', help='simulate the RTL alone')
    parser.add_argument('--models', default='build/checks/models/asap7_cells.v')
    parser.add_argument('--sim', required=True, help="the simulator's command line")
    parser.add_argument('--out', default='build/checks/reset_xcheck')
    parser.add_argument('--timeout', type=int, default=1800)
    parser.add_argument('--id', help="the ID register's value in hex, where it is not release 1.0's")
    args = parser.parse_args()

    design = json.load(open(args.design))
    periods = [clock['period_ns'] for clock in design.get('clocks', []) if clock.get('port') == 'core_clk']
    if len(periods) != 1:
        return check_common.verdict('reset_xcheck', False, '%s: %d core_clk periods' % (args.design, len(periods)))
    period = periods[0]
    print('reset_xcheck: core_clk at %.3f ns from %s' % (period, args.design))
    rtl = [os.path.join(args.root, path) for path in design['files']]
    srams = sorted(glob.glob('tb/models/*.sv'))
    views = [('RTL', rtl)]
    if not args.no_netlist:
        stage = check_common.latest_stage()
        netlist = args.netlist or (stage and os.path.join('build/checks', stage, 'cygnus_demod.v'))
        views.append((netlist, [netlist]))

    results = []
    for name, files in views:
        missing = [path for path in [args.models] + srams + files if not path or not os.path.isfile(path)]
        if missing or not srams:
            results.append((name, False, 'missing %s' % (missing or 'SRAM models in tb/models')))
            continue
        for idle, run in RUNS:
            log = os.path.join(args.out, '%s%s.log' % ('rtl' if name == 'RTL' else 'netlist', idle and '_idle_' + idle))
            ok, detail = simulate(args.sim, [args.models] + srams + files, period, log, args.timeout, args.id, idle)
            if not detail.startswith(run):
                detail = '%s: %s' % (run, detail)
            results.append((name, ok, detail))
            print('reset_xcheck: %s %s: %s' % (name, 'passes' if ok else 'fails', detail))

    failed = [name for name, ok, _ in results if not ok]
    if failed:
        return check_common.verdict('reset_xcheck', False, '%d of %d runs fail: %s' % (
            len(failed), len(results), '; '.join('%s: %s' % (name, detail) for name, ok, detail in results if not ok)))
    names = ' and '.join(name for name, _ in views)
    return check_common.verdict('reset_xcheck', True, '%s, %d runs: %s' % (
        names, len(results), ', '.join(run for _, run in RUNS)))


if __name__ == '__main__':
    sys.exit(main())
