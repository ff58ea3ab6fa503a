#!/usr/bin/env python3
"""Verdict of a project script that may stand in signoff/pending, under a key
without a colon, with the bounds of its figures: 'KEY  above<=N worst<=PS  reason'."""
import re
import sys

SUMMARY = re.compile(r'^COST (PASS|FAIL) (\d+) splices at (\d+) endpoints, worst ([-\d.]+) ps .*, (\d+) above the')


def main(key, status_file, log_file, pending_file):
    if ':' in key:
        print(f'PENDING {key} FAIL: a project script stands under a key without a colon')
        return 1
    with open(status_file) as stream:
        status = stream.read().strip()
    row = None
    with open(pending_file) as stream:
        for line in stream:
            if line.split(maxsplit=1)[:1] == [key]:
                row = line
    if status == '0':
        note = f', but {key} is still on {pending_file}' if row else ''
        print(f'PENDING {key} PASS{note}')
        return 0
    if row is None:
        print(f'PENDING {key} FAIL: the check failed (status {status}) and is not on {pending_file}')
        return 1
    bounds = dict(re.findall(r'\b(above|worst)<=([\d.]+)', row))
    if set(bounds) != {'above', 'worst'}:
        print(f'PENDING {key} FAIL: its row on {pending_file} gives no above<= and worst<= bounds')
        return 1
    with open(log_file) as stream:
        lines = stream.read().splitlines()
    if any('FLOW-FAIL' in line or line.startswith('Error') for line in lines):
        print(f'PENDING {key} FAIL: the check stopped ({log_file}), which no row excuses')
        return 1
    summaries = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)]
    if len(summaries) != 1:
        print(f'PENDING {key} FAIL: {len(summaries)} summary lines in {log_file}, one expected')
        return 1
    verdict, splices, endpoints, worst, above = summaries[0].groups()
    figures = f'{above} of {splices} splices above the limit, worst {worst} ps'
    if int(above) > int(bounds['above']) or float(worst) > float(bounds['worst']):
        print(f'PENDING {key} FAIL: {figures}, beyond the listed {bounds["above"]} and {bounds["worst"]} ps')
        return 1
    print(f'PENDING {key} OPEN: {figures}, within the listed bounds ({pending_file})')
    return 0


if __name__ == '__main__':
    if len(sys.argv) != 5:
        print('usage: pending_verdict.py KEY STATUS_FILE LOG PENDING_FILE')
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
