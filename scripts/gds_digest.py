#!/usr/bin/env python3
"""Digest of a GDS stream with its time stamps cleared.

The library and structure header records (BGNLIB and BGNSTR) hold the
creation and modification dates, which differ between two writes of the same
layout. This script sets their date fields to zero and prints the first 16
hex digits of the SHA-256 of the rest, so that two GDS files of one layout
give the same digest. With two files it compares them and exits 1 when they
differ, or 2 when a file is not a well-formed record stream.

usage: gds_digest.py FILE [OTHER]
"""
import hashlib
import sys

DATED_RECORDS = (b'\x01\x02', b'\x05\x02')  # BGNLIB, BGNSTR


def digest(path):
    data = bytearray(open(path, 'rb').read())
    position = 0
    dated = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f'{path}: record header cut at byte {position}')
        size = int.from_bytes(data[position:position + 2], 'big')
        if size < 4 or position + size > len(data):
            raise ValueError(f'{path}: bad record length {size} at byte {position}')
        if bytes(data[position + 2:position + 4]) in DATED_RECORDS:
            data[position + 4:position + size] = bytes(size - 4)
            dated += 1
        position += size
    if dated == 0:
        raise ValueError(f'{path}: no library or structure header')
    return hashlib.sha256(data).hexdigest()[:16], dated


def main(paths):
    if len(paths) not in (1, 2):
        print(__doc__.strip().splitlines()[-1])
        return 2
    try:
        results = [digest(path) for path in paths]
    except (OSError, ValueError) as error:
        print(f'GDS FAIL {error}')
        return 2
    for path, (value, dated) in zip(paths, results):
        print(f'GDS {value} {path} ({dated} dated records cleared)')
    if len(results) == 2:
        same = results[0][0] == results[1][0]
        print('GDS SAME' if same else 'GDS DIFFERENT')
        return 0 if same else 1
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
