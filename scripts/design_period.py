#!/usr/bin/env python3
"""A grade's design file against the release it is a grade of: the same design and bench, one clock's period."""

import argparse
import json
import sys

import check_common


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('design', help="the grade's design file")
    parser.add_argument('--release', required=True, help="the release's design file")
    parser.add_argument('--clock', required=True, help='the port of the clock whose period differs')
    parser.add_argument('--period-ps', type=float, required=True, help="the grade's period in the layout's settings")
    args = parser.parse_args()

    grade = json.load(open(args.design))
    release = json.load(open(args.release))
    problems = []

    # Sources, bench and model
    for key in sorted(set(grade) | set(release)):
        if key != 'clocks' and grade.get(key) != release.get(key):
            if key == 'bench' and isinstance(grade.get(key), dict) and isinstance(release.get(key), dict) \
                    and grade[key].get('plusargs') != release[key].get('plusargs'):
                problems.append('bench runs differ: %s against %s' % (grade[key].get('plusargs'), release[key].get('plusargs')))
            else:
                problems.append('%s differs from %s' % (key, args.release))

    # Clocks
    grade_clocks = {clock['port']: clock for clock in grade.get('clocks', [])}
    release_clocks = {clock['port']: clock for clock in release.get('clocks', [])}
    if sorted(grade_clocks) != sorted(release_clocks):
        problems.append('clocks %s against %s' % (sorted(grade_clocks), sorted(release_clocks)))
    for port, clock in grade_clocks.items():
        if port == args.clock:
            for key in ('period_ns', 'target_ns'):
                value = clock.get(key)
                if value is None or abs(value * 1000 - args.period_ps) > 1e-6:
                    problems.append('%s %s is %s ns, the settings %g ps' % (port, key, value, args.period_ps))
        elif clock != release_clocks.get(port):
            problems.append('%s differs from %s' % (port, args.release))

    detail = '%s against %s, %s at %g ps' % (args.design, args.release, args.clock, args.period_ps)
    if problems:
        return check_common.verdict('design_period', False, detail + ': ' + '; '.join(problems))
    return check_common.verdict('design_period', True, detail)


if __name__ == '__main__':
    sys.exit(main())
