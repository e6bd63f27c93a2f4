#!/usr/bin/env python3
"""Copies the RTL with one reset fault: the reset taken off the flop behind reg_ack, in register_port,
or the lane fault flag passed to the core's overflow while its lane is not ready, in lane_fifo."""

import argparse
import re
import shutil
import sys


def reg_ack_unreset(copy):
    path = '%s/register_port.sv' % copy
    text = open(path).read()

    # reg_ack is its own flop, or a flop gated by the reset
    gated = re.search(r'^\s*assign\s+reg_ack\s*=\s*(\w+)\b', text, re.M)
    flop = gated.group(1) if gated else 'reg_ack'
    reset = re.compile(r"^[ \t]*%s\s*<=\s*1'b0;[ \t]*\n" % re.escape(flop), re.M)
    text, count = reset.subn('', text, count=1)
    if count != 1:
        return False, 'no reset of %s in %s' % (flop, path)
    open(path, 'w').write(text)
    return True, 'the first reset of %s is gone in %s' % (flop, path)


def overflow_ungated(copy):
    path = '%s/lane_fifo.sv' % copy
    text = open(path).read()
    gate = re.compile(r'^(\s*assign\s+overflow\s*=\s*\w+)\s*&\s*ready\s*;', re.M)
    text, count = gate.subn(r'\1;', text, count=1)
    if count != 1:
        return False, 'no overflow gated by ready in %s' % path
    open(path, 'w').write(text)
    return True, 'overflow no longer waits for ready in %s' % path


FAULTS = {'reg_ack': reg_ack_unreset, 'overflow': overflow_ungated}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('rtl', help='RTL folder to copy')
    parser.add_argument('copy', help='folder that receives the faulty copy')
    parser.add_argument('--fault', choices=sorted(FAULTS), default='reg_ack')
    args = parser.parse_args()

    shutil.rmtree(args.copy, ignore_errors=True)
    shutil.copytree(args.rtl, args.copy)
    done, change = FAULTS[args.fault](args.copy)
    if not done:
        print('FAIL reset_fault: %s' % change)
        return 1
    print('reset_fault: %s' % change)
    return 0


if __name__ == '__main__':
    sys.exit(main())
