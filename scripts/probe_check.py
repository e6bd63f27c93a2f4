#!/usr/bin/env python3
"""Bench runs with the white-box probes of tb/probes.sv bound in: latency figures and same-cycle covers."""

import argparse
import json
import os
import re
import shlex
import sys

import check_common

# Limits of the specification. The smoothing bound is three pilot intervals of 2 ns symbols plus 32
# core cycles, so it follows the core period of the design file.
LOOP_UPDATE_CYCLES = 16
SMOOTHING_SYMBOLS = 4428
SYMBOL_NS = 2.0
SMOOTHING_CYCLES = 32

# With +lane_ppm the bench runs core_clk at its nominal 1.0625 GHz and ignores +period_ns
BENCH_LANE_PPM_CORE_NS = 1 / 1.0625

PROBE_LINE = re.compile(r'^PROBE (\S+)(?: (\S+))? (-?[0-9.]+)$')


def read_probes(path):
    """PROBE lines of a run's log, and whether the run passed."""
    probes = {}
    passed = False
    for line in open(path, errors='replace'):
        line = line.rstrip('\n')
        if line.startswith('PROBE '):
            match = PROBE_LINE.match(line)
            if not match:
                raise ValueError('%s: line not understood: %s' % (path, line))
            name = match.group(1) if match.group(2) is None else '%s %s' % (match.group(1), match.group(2))
            probes[name] = float(match.group(3))
        elif line == 'BENCH PASS':
            passed = True
        elif line == 'BENCH FAIL':
            passed = False
    return probes, passed


def core_period_ns(design):
    periods = [clock['period_ns'] for clock in design['clocks'] if clock['port'] == 'core_clk']
    if len(periods) != 1:
        raise ValueError('%d core_clk entries among the clocks' % len(periods))
    return periods[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--sim', required=True, help="the simulator's command line")
    parser.add_argument('--runs', nargs='+', required=True, help='bench runs, as in +test=NAME')
    parser.add_argument('--models', default='build/checks/models/asap7_cells.v', help="the kit's cell models")
    parser.add_argument('--design', default='design.json', help="design file, whose bench folder holds the probes")
    parser.add_argument('--covers', help='covers that each run must hit (default: probe_covers.json beside the bench)')
    parser.add_argument('--out', default='build/probes')
    parser.add_argument('--smoothing-bound-ns', type=float, help='bound on the smoothing delay (default: from the core period)')
    parser.add_argument('--timeout', type=int, default=600)
    args = parser.parse_args()

    design = json.load(open(args.design))
    try:
        period = core_period_ns(design)
    except (KeyError, TypeError, ValueError) as error:
        return check_common.verdict('probes', False, '%s: no core period (%s)' % (args.design, error))
    if args.smoothing_bound_ns is None:
        args.smoothing_bound_ns = SMOOTHING_SYMBOLS * SYMBOL_NS + SMOOTHING_CYCLES * period
        print('probes: smoothing bound %d x %.1f ns + %d x %.3f ns = %.1f ns, with core_clk at %.3f ns from %s'
              % (SMOOTHING_SYMBOLS, SYMBOL_NS, SMOOTHING_CYCLES, period, args.smoothing_bound_ns, period, args.design))
    else:
        print('probes: smoothing bound %.1f ns, given on the command line' % args.smoothing_bound_ns)
    bench_dir = os.path.dirname(design['bench']['files'][0])
    args.covers = args.covers or os.path.join(bench_dir, 'probe_covers.json')
    covers = json.load(open(args.covers)) if os.path.isfile(args.covers) else None
    if covers is None:
        return check_common.verdict('probes', False, 'no cover list %s' % args.covers)
    if not os.path.isfile(args.models):
        return check_common.verdict('probes', False, 'no cell models %s' % args.models)
    sources = [args.models] + sorted(os.path.join('tb/models', name) for name in os.listdir('tb/models') if name.endswith('.sv'))
    sources += design['files'] + design['bench']['files'] + [os.path.join(bench_dir, 'probes.sv')]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        return check_common.verdict('probes', False, 'missing sources: %s' % ' '.join(missing))
    os.makedirs(args.out, exist_ok=True)

    problems = []
    figures = []
    loop_worst = 0
    smoothing_delay = None
    for run in args.runs:
        log = os.path.join(args.out, '%s.log' % run)
        plusargs = next((entry.split() for entry in design['bench']['plusargs'] if entry.split()[0] == '+test=' + run),
                        ['+test=' + run])

        # The bench takes the first +period_ns it sees, and the design file's comes last as in the
        # sign-off, so a run that sets its own would hide the design file's period
        if any(word.startswith('+period_ns=') for word in plusargs):
            problems.append('%s: its plusargs set their own +period_ns' % run)
            continue
        if any(word.startswith('+lane_ppm=') for word in plusargs):
            print('probes: %s runs with %s, so the bench runs core_clk at %.3f ps and not at the %.3f ns of %s'
                  % (run, ' '.join(word for word in plusargs if word.startswith('+lane_ppm=')),
                     1000 * BENCH_LANE_PPM_CORE_NS, period, args.design))
        command = shlex.split(args.sim) + ['--top', design['bench']['top'], '-I' + bench_dir, '-DBENCH_PROBES'] + sources + \
            plusargs + ['+period_ns=%s' % period]
        status = check_common.run_tool(command, log, args.timeout)
        if status is None:
            problems.append('%s: no end after %d s' % (run, args.timeout))
            continue
        try:
            probes, passed = read_probes(log)
        except ValueError as error:
            problems.append(str(error))
            continue
        failed = status != 0 or not passed
        if failed:
            problems.append('%s: the run failed (exit %d), see %s' % (run, status, log))

        # Timing loop in every run that ran the loop. A failed run's figure counts too, since the RTL's
        # own assertion on the same bound fails the run.
        updates = probes.get('loop_updates')
        cycles = probes.get('loop_update_cycles')
        if updates is None or cycles is None:
            if not failed:
                problems.append('%s: no loop probe in %s' % (run, log))
        elif updates > 0:
            loop_worst = max(loop_worst, int(cycles))
            if cycles > LOOP_UPDATE_CYCLES:
                problems.append('%s: NCO update %d cycles after its earliest sample' % (run, cycles))
        if failed:
            continue

        # Smoothing delay in the workload run, which drops and restarts nothing
        if run == 'workload':
            words = probes.get('smoothing_words', 0)
            lost = probes.get('smoothing_lost')
            delay = probes.get('smoothing_delay_ns')
            smoothing_delay = delay
            if not words or lost is None or lost > 0 or delay is None:
                problems.append('workload: smoothing delay not measured (%s words, %s positions lost)' % (words, lost))
            elif delay > args.smoothing_bound_ns:
                problems.append('workload: smoothing delay %.1f ns over %.1f ns' % (delay, args.smoothing_bound_ns))
            else:
                figures.append('smoothing delay %.1f ns (bound %.1f)' % (delay, args.smoothing_bound_ns))

        # Covers
        for cover in covers.get(run, []):
            count = probes.get('cover %s' % cover)
            if count is None:
                problems.append('%s: cover %s not reported' % (run, cover))
            elif count < 1:
                problems.append('%s: cover %s never hit' % (run, cover))
            else:
                figures.append('%s %s %d' % (run, cover, count))

    print('probes: NCO update at most %d cycles after its earliest sample (bound %d)' % (loop_worst, LOOP_UPDATE_CYCLES))
    print('probes: smoothing delay %s (bound %.1f ns)'
          % ('not measured' if smoothing_delay is None else '%.1f ns' % smoothing_delay, args.smoothing_bound_ns))
    figures.insert(0, 'NCO update at most %d cycles (bound %d)' % (loop_worst, LOOP_UPDATE_CYCLES))
    if args.design != 'design.json':
        figures.insert(0, 'design %s' % args.design)

    if problems:
        return check_common.verdict('probes', False, '; '.join(problems))
    return check_common.verdict('probes', True, '%d runs; %s' % (len(args.runs), ', '.join(figures)))


if __name__ == '__main__':
    sys.exit(main())
