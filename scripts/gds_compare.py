#!/usr/bin/env python3
"""Compares two GDS files record by record, leaving out the dates that the merge wrote up to release 2.0.

gds_compare.py A B passes when every record is equal apart from the modification and access dates of
the library (BGNLIB) and structure (BGNSTR) records. It fails on any other difference, on a file that
is missing or cut short, and on a record it cannot read.
"""

import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def records(path):
    data = open(path, 'rb').read()
    out = []
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError('%s: record header cut short at byte %d' % (path, offset))
        length, kind = struct.unpack('>HH', data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError('%s: record of %d bytes at byte %d does not fit' % (path, length, offset))
        body = data[offset + 4:offset + length]
        if kind >> 8 in (BGNLIB, BGNSTR):
            body = b'dates'
        out.append((kind, body))
        offset += length
        if kind >> 8 == ENDLIB:
            break
    if not out or out[-1][0] >> 8 != ENDLIB:
        raise ValueError('%s: no end of library' % path)
    return out


def main():
    if len(sys.argv) != 3:
        print('usage: gds_compare.py A B')
        return 2
    try:
        first, second = records(sys.argv[1]), records(sys.argv[2])
    except (OSError, ValueError) as error:
        print('FAIL gds_compare: %s' % error)
        return 1
    if first != second:
        index = next((i for i, (a, b) in enumerate(zip(first, second)) if a != b), min(len(first), len(second)))
        print('FAIL gds_compare: %s and %s differ at record %d of %d and %d'
              % (sys.argv[1], sys.argv[2], index, len(first), len(second)))
        return 1
    print('PASS gds_compare: %s and %s: %d records equal apart from their dates'
          % (sys.argv[1], sys.argv[2], len(first)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
