#!/usr/bin/env python3
"""Nets of a start DEF whose connections or wiring differ in a final DEF, and the nets added.

A report, not a check: it fails only when a DEF has no NETS section or a net can't be read."""

import argparse
import sys


def read_nets(path):
    nets, current, lines, inside, seen = {}, None, [], False, False
    for line in open(path):
        text = line.strip()
        if line.startswith('NETS '):
            inside = seen = True
            continue
        if line.startswith('END NETS'):
            break
        if not inside:
            continue
        if text.startswith('- '):
            current, lines = text.split()[1], [text]
        elif current:
            lines.append(text)
        else:
            raise ValueError('%s: line outside a net: %s' % (path, text))
        if text.endswith(';'):
            nets[current] = '\n'.join(lines)
            current = None
    if not seen or current:
        raise ValueError('%s: no complete NETS section' % path)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('start')
    parser.add_argument('final')
    args = parser.parse_args()
    try:
        start, final = read_nets(args.start), read_nets(args.final)
    except (OSError, ValueError) as error:
        print('FAIL net_diff: %s' % error)
        return 1
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    changed = sorted(n for n in start if n in final and start[n] != final[n])
    connected = [n for n in changed if start[n].split('+ ROUTED')[0] != final[n].split('+ ROUTED')[0]]
    print('net_diff: %d nets added, %d removed, %d of the start\'s nets with other wiring, %d with other connections'
          % (len(added), len(removed), len(changed), len(connected)))
    for name in changed:
        print('  rewired\t%s' % name)
    for name in connected:
        print('  reconnected\t%s' % name)
    return 0


if __name__ == '__main__':
    sys.exit(main())
