#!/usr/bin/env python3
"""Copies the RTL with the reset taken off the flop behind reg_ack, in register_port."""

import argparse
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('rtl', help='RTL folder to copy')
    parser.add_argument('copy', help='folder that receives the faulty copy')
    args = parser.parse_args()

    shutil.rmtree(args.copy, ignore_errors=True)
    shutil.copytree(args.rtl, args.copy)
    path = '%s/register_port.sv' % args.copy
    text = open(path).read()

    # reg_ack is its own flop, or a flop gated by the reset
    gated = re.search(r'^\s*assign\s+reg_ack\s*=\s*(\w+)\b', text, re.M)
    flop = gated.group(1) if gated else 'reg_ack'
    reset = re.compile(r"^[ \t]*%s\s*<=\s*1'b0;[ \t]*\n" % re.escape(flop), re.M)
    text, count = reset.subn('', text, count=1)
    if count != 1:
        print("FAIL reset_fault: no reset of %s in %s" % (flop, path))
        return 1
    open(path, 'w').write(text)
    print('reset_fault: the first reset of %s is gone in %s' % (flop, path))
    return 0


if __name__ == '__main__':
    sys.exit(main())
