#!/usr/bin/env python3
"""Writes a copy of a chain file that leaves one design register, or with --spare the first spare
flip-flop on a chain, off its chain.

The register is taken out and its chain's flop count lowered by one, so the copy still reads as a
chain file; its time stamp is the original's, so the chain check takes it as of the same run. Only
the check's chain cover can then find the fault."""

import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('chains')
    parser.add_argument('output')
    parser.add_argument('--chain', type=int, default=3)
    parser.add_argument('--position', type=int, default=50)
    parser.add_argument('--spare', action='store_true', help='leave the first spare flip-flop on a chain off instead')
    args = parser.parse_args()

    lines = open(args.chains).read().splitlines(keepends=True)
    header, current, position, dropped = None, None, 0, None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ['chain']:
            current, position = int(words[1]), 0
            if current == args.chain or args.spare:
                header = number
        elif len(words) != 4 or words[3] == 'latch':
            continue
        elif args.spare:
            if words[0].startswith('spare_'):
                dropped, args.chain = number, current
                break
        elif current == args.chain:
            if position == args.position and not words[0].startswith('spare_'):
                dropped = number
                break
            position += 1
    if header is None or dropped is None:
        wanted = 'spare flip-flop on any chain' if args.spare else 'design register at position %d of chain %d' % (
            args.position, args.chain)
        print('FAIL chain_fault: no %s in %s' % (wanted, args.chains))
        return 1
    words = lines[header].split()
    words[5] = str(int(words[5]) - 1)
    name = lines[dropped].split()[0]
    lines[header] = ' '.join(words) + '\n'
    del lines[dropped]
    with open(args.output, 'w') as output:
        output.writelines(lines)
    stat = os.stat(args.chains)
    os.utime(args.output, (stat.st_atime, stat.st_mtime))
    print('chain_fault: %s left off chain %d in %s' % (name, args.chain, args.output))
    return 0


if __name__ == '__main__':
    sys.exit(main())
