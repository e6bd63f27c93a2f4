"""Stages, tool runs and verdicts shared by the checks of our own."""

import os
import shlex
import subprocess

DESIGN = 'cygnus_demod'
STAGES = ('place', 'cts', 'route', 'finish', 'eco')
TIMING_CORNERS = ('SS', 'FF')


def stage_database(stage, build='build'):
    for extension in ('odb', 'def'):
        path = os.path.join(build, stage, '%s.%s' % (DESIGN, extension))
        if os.path.isfile(path):
            return path
    return None


def latest_stage(build='build'):
    found = [stage for stage in STAGES if stage_database(stage, build)]
    return found[-1] if found else None


def stage_of(path):
    parts = os.path.normpath(path).split(os.sep)
    return next((part for part in reversed(parts) if part in STAGES), path)


def run_tool(command, log, timeout, env=None):
    """Runs a tool with its output in a log. Returns the exit code, or None after a time-out."""
    os.makedirs(os.path.dirname(log) or '.', exist_ok=True)
    merged = dict(os.environ, **(env or {}))
    with open(log, 'w') as output:
        try:
            return subprocess.run(shlex.split(command) if isinstance(command, str) else command,
                                  stdout=output, stderr=subprocess.STDOUT, env=merged, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            output.write('\nended after %d s\n' % timeout)
            return None
        except OSError as error:
            output.write('\ncould not start: %s\n' % error)
            return 127


def verdict_line(log, name):
    """The last PASS or FAIL line that a bench printed for the check, or None."""
    found = None
    for line in open(log, errors='replace'):
        if line.startswith(('PASS %s' % name, 'FAIL %s' % name)):
            found = line.rstrip()
    return found


def verdict(name, ok, detail):
    print('%s %s: %s' % ('PASS' if ok else 'FAIL', name, detail))
    return 0 if ok else 1


# Before the tree one net drives thousands of clock pins. A built tree's widest net drives tens.
MAX_TREE_FANOUT = 200


def read_record(path, entry):
    """Reads a timer record: a header, one line an entry, and an end line.

    entry(words) turns the words of a line into an entry, or gives None for a line it does not know."""
    record = {'entries': []}
    complete = False
    for line in open(path):
        words = line.rstrip('\n').split('\t')
        if words[0] in ('database', 'corner', 'parasitics') and len(words) == 2:
            record[words[0]] = words[1]
        elif words[0] == 'largest_clock_fanout' and len(words) == 3:
            record['fanout'] = (int(words[1]), words[2])
        elif words == ['end']:
            complete = True
        else:
            value = entry(words)
            if value is None:
                raise ValueError('line not understood: %s' % line.strip())
            record['entries'].append(value)
    if not complete or 'fanout' not in record or 'parasitics' not in record:
        raise ValueError('%s is cut short' % path)
    return record


def timer_records(script, run, database, out, timeout, entry):
    """Runs a Tcl script of the timer once at each corner. Returns the records by corner, and the
    failures, among them a database without a clock tree."""
    records = {}
    failed = []
    for corner in TIMING_CORNERS:
        path = os.path.join(out, '%s.tsv' % corner)
        log = os.path.join(out, '%s.log' % corner)
        if os.path.exists(path):
            os.remove(path)
        status = run_tool('%s %s' % (run, script), log, timeout, {'CHECK_DB': database, 'CHECK_CORNER': corner, 'CHECK_OUT': path})
        if status != 0 or not os.path.isfile(path):
            failed.append('%s: the timer %s, see %s' % (corner, 'timed out' if status is None else 'ended with %s' % status, log))
            continue
        try:
            record = read_record(path, entry)
        except ValueError as error:
            failed.append('%s: %s' % (corner, error))
            continue
        fanout, net = record['fanout']
        if fanout > MAX_TREE_FANOUT:
            failed.append('%s: no clock tree (%s drives %d clock pins)' % (corner, net, fanout))
            continue
        records[corner] = record
    return records, failed
