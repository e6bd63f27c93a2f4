#!/usr/bin/env python3
"""Table of the port report's records: worst setup and hold slack of each port group, in ps."""

import sys


def read_record(path):
    fields = {}
    groups = []
    ended = False
    for line in open(path):
        words = line.rstrip('\n').split('\t')
        if words[0] in ('database', 'mode', 'corner') and len(words) == 2:
            fields[words[0]] = words[1]
        elif words[0] == 'group' and len(words) == 6:
            groups.append(words[1:4])
        elif words[0] == 'end' and len(words) == 1:
            ended = True
        else:
            raise ValueError('%s: line not understood: %s' % (path, line.strip()))
    if not ended or not groups or len(fields) != 3:
        raise ValueError('%s: record incomplete' % path)
    return fields, groups


def main():
    failed = False
    for path in sys.argv[1:]:
        try:
            fields, groups = read_record(path)
        except (OSError, ValueError) as error:
            print('FAIL port report: %s' % error)
            failed = True
            continue
        for name, setup, hold in groups:
            if setup == 'none' or hold == 'none':
                print('FAIL port report: %s %s %s has no timed path' % (fields['mode'], fields['corner'], name))
                failed = True
            print('%-6s %-3s %-12s setup %9s  hold %7s' % (fields['mode'], fields['corner'], name, setup, hold))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
