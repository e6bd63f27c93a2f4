#!/usr/bin/env python3
"""Bench runs with the white-box probes of tb/probes.sv bound in: latency figures and same-cycle covers."""

import argparse
import json
import os
import re
import shlex
import sys

import check_common

# Limits of the specification
LOOP_UPDATE_CYCLES = 16
SMOOTHING_BOUND_NS = 4428 * 2.0 + 32 * 0.941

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--sim', required=True, help="the simulator's command line")
    parser.add_argument('--runs', nargs='+', required=True, help='bench runs, as in +test=NAME')
    parser.add_argument('--models', default='build/checks/models/asap7_cells.v', help="the kit's cell models")
    parser.add_argument('--design', default='design.json', help="design file, whose bench folder holds the probes")
    parser.add_argument('--covers', help='covers that each run must hit (default: probe_covers.json beside the bench)')
    parser.add_argument('--out', default='build/probes')
    parser.add_argument('--smoothing-bound-ns', type=float, default=SMOOTHING_BOUND_NS)
    parser.add_argument('--timeout', type=int, default=600)
    args = parser.parse_args()

    design = json.load(open(args.design))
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
    for run in args.runs:
        log = os.path.join(args.out, '%s.log' % run)
        plusargs = next((entry.split() for entry in design['bench']['plusargs'] if entry.split()[0] == '+test=' + run),
                        ['+test=' + run])
        command = shlex.split(args.sim) + ['--top', design['bench']['top'], '-I' + bench_dir, '-DBENCH_PROBES'] + sources + \
            plusargs + ['+period_ns=%s' % design['clocks'][0]['period_ns']]
        status = check_common.run_tool(command, log, args.timeout)
        if status is None:
            problems.append('%s: no end after %d s' % (run, args.timeout))
            continue
        try:
            probes, passed = read_probes(log)
        except ValueError as error:
            problems.append(str(error))
            continue
        if status != 0 or not passed:
            problems.append('%s: the run failed (exit %d), see %s' % (run, status, log))
            continue

        # Timing loop in every run that ran the loop
        updates = probes.get('loop_updates')
        cycles = probes.get('loop_update_cycles')
        if updates is None or cycles is None:
            problems.append('%s: no loop probe in %s' % (run, log))
        elif updates > 0:
            loop_worst = max(loop_worst, int(cycles))
            if cycles > LOOP_UPDATE_CYCLES:
                problems.append('%s: NCO update %d cycles after its earliest sample' % (run, cycles))

        # Smoothing delay in the workload run, which drops and restarts nothing
        if run == 'workload':
            words = probes.get('smoothing_words', 0)
            lost = probes.get('smoothing_lost')
            delay = probes.get('smoothing_delay_ns')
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

    figures.insert(0, 'NCO update at most %d cycles (bound %d)' % (loop_worst, LOOP_UPDATE_CYCLES))
    if args.design != 'design.json':
        figures.insert(0, 'design %s' % args.design)
    if problems:
        return check_common.verdict('probes', False, '; '.join(problems))
    return check_common.verdict('probes', True, '%d runs; %s' % (len(args.runs), ', '.join(figures)))


if __name__ == '__main__':
    sys.exit(main())
