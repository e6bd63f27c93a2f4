#!/usr/bin/env python3
"""Reads a sign-off report whose lock check is a listed miss.

Passes when the lock check fails on exactly the listed files and every other check that ran passed.
Fails on anything else: a missing or unreadable report, an error verdict, another failing check, a
lock that passes (the listed miss must then go) or a changed file that is not listed."""

import argparse
import json
import re
import sys

import check_common

FILES_LINE = re.compile(r'^(\d+) of (\d+) locked files are missing or changed: (.+)$')


def judge(report, status, listed):
    if status not in (0, 1):
        return False, 'the sign-off exited with %d' % status
    verdict = report.get('verdict')
    checks = report.get('checks')
    if not isinstance(checks, dict) or verdict not in ('PASS', 'OPEN', 'PARTIAL', 'FAIL'):
        return False, 'verdict %s and no checks in the report' % verdict
    lock = checks.get('lock')
    if lock is None:
        return False, 'the lock check did not run'
    others = sorted('%s (%s)' % (name, check.get('status')) for name, check in checks.items()
                    if name != 'lock' and check.get('status') not in ('pass', 'n/a'))
    if others:
        return False, 'checks other than the lock did not pass: %s' % ', '.join(others)
    if lock.get('status') != 'fail':
        return False, 'the lock check passes now, so the listed miss must go'
    failing = [item for item in lock.get('items', []) if item.get('status') != 'pass']
    if [item.get('name') for item in failing] != ['files']:
        return False, 'lock items other than files failed: %s' % ', '.join(str(item.get('name')) for item in failing)
    match = FILES_LINE.match(failing[0].get('text', ''))
    if not match:
        return False, 'lock files line not understood: %s' % failing[0].get('text')
    changed = set(name.strip() for name in match.group(3).split(','))
    if int(match.group(1)) != len(changed):
        return False, 'lock files line counts %s files and names %d' % (match.group(1), len(changed))
    if changed != set(listed):
        extra = sorted(changed - set(listed))
        missing = sorted(set(listed) - changed)
        return False, 'changed locked files differ from the list (not listed: %s; listed but equal: %s)' % (
            ', '.join(extra) or 'none', ', '.join(missing) or 'none')
    passed = sum(1 for check in checks.values() if check.get('status') == 'pass')
    other = len(checks) - 1 - passed
    return True, '%s: the lock fails on the %d listed files alone, %d other checks passed and %d were not applicable (verdict %s)' % (
        report.get('name'), len(changed), passed, other, verdict)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('report', help="the run's report.json")
    parser.add_argument('--status', type=int, required=True, help="the sign-off's exit status")
    parser.add_argument('--files', nargs='+', required=True, help='locked files that are known to differ')
    args = parser.parse_args()
    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        return check_common.verdict('lock_miss', False, '%s: %s' % (args.report, error))
    passed, text = judge(report, args.status, args.files)
    return check_common.verdict('lock_miss', passed, text)


if __name__ == '__main__':
    sys.exit(main())
