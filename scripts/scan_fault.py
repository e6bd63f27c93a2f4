#!/usr/bin/env python3
"""Writes a copy of a layout netlist in which two flops of one chain have their scan inputs swapped."""

import argparse
import re
import sys


def chain_flops(path, index):
    flops = []
    current = None
    for line in open(path):
        words = line.split()
        if words[:1] == ['chain']:
            current = int(words[1])
        elif current == index and len(words) == 4 and words[3] != 'latch':
            flops.append(words[0])
    return flops


def scan_input(text, name):
    """Span of the net on the SI pin of the instance called name."""
    instance = re.search(r'\s\\?%s\s+\(' % re.escape(name), text)
    if not instance:
        raise ValueError('no instance %s in the netlist' % name)
    end = text.index(');', instance.end())
    pin = re.compile(r'\.SI\((.*?)\)\s*[,)]', re.S).search(text, instance.end(), end + 2)
    if not pin:
        raise ValueError('%s has no SI connection' % name)
    return pin.start(1), pin.end(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('--chains', default='build/place/scan_chains.txt')
    parser.add_argument('--chain', type=int, default=5)
    parser.add_argument('--positions', type=int, nargs=2, default=(100, 110))
    args = parser.parse_args()

    flops = chain_flops(args.chains, args.chain)
    first, second = (flops[position] for position in args.positions)
    text = open(args.netlist).read()
    try:
        spans = sorted([scan_input(text, first), scan_input(text, second)])
    except ValueError as error:
        print('FAIL scan_fault: %s' % error)
        return 1

    (start_a, end_a), (start_b, end_b) = spans
    net_a = text[start_a:end_a]
    net_b = text[start_b:end_b]
    text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
    with open(args.output, 'w') as output:
        output.write(text)
    print('scan_fault: chain %d, SI of %s (%s) and %s (%s) swapped in %s'
          % (args.chain, first, net_a.strip(), second, net_b.strip(), args.output))
    return 0


if __name__ == '__main__':
    sys.exit(main())
