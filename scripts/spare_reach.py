#!/usr/bin/env python3
"""Spare cells of a routed DEF by cluster and kind, and the reach of the grid."""
import math
import re
import sys
from collections import defaultdict

COMPONENT = re.compile(r'^- (\S+) (\S+) .*\+ (?:PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \)')
SKIPPED = ('TAPCELL', 'FILLER', 'DECAP', 'fakeregfile')


def main(def_file, reach_limit, clusters_wanted=24, cells_wanted=22, flops_wanted=48):
    units = None
    spares = defaultdict(list)
    cells = []
    with open(def_file) as stream:
        for line in stream:
            if units is None:
                match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
                if match:
                    units = float(match.group(1))
                continue
            match = COMPONENT.match(line.strip())
            if not match:
                continue
            name, master, x, y = match.groups()
            x, y = int(x) / units, int(y) / units
            cluster = re.match(r'(spare_\d+_\d+)_', name)
            if cluster:
                spares[cluster.group(1)].append((master, x, y))
            elif not master.startswith(SKIPPED):
                cells.append((name, x, y))
    if units is None or not spares or not cells:
        print(f'SPARE FAIL no units, spares or cells read from {def_file}')
        return 1

    centres = {}
    kinds = defaultdict(int)
    for cluster, members in sorted(spares.items()):
        centres[cluster] = (sum(m[1] for m in members) / len(members), sum(m[2] for m in members) / len(members))
        for master, _, _ in members:
            kinds[master.split('_ASAP7')[0]] += 1
    total = sum(len(members) for members in spares.values())
    flops = sum(count for kind, count in kinds.items() if kind.startswith('SDF'))
    sizes = {len(members) for members in spares.values()}
    counted = len(spares) == clusters_wanted and sizes == {cells_wanted} and flops == flops_wanted
    print(f'SPARE {"PASS" if counted else "FAIL"} {total} cells in {len(spares)} clusters, '
          f'{min(sizes)} to {max(sizes)} a cluster, {flops} flops '
          f'(wanted {clusters_wanted} clusters of {cells_wanted}, {flops_wanted} flops)')
    print('SPARE kinds ' + ', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items())))
    for cluster, (x, y) in sorted(centres.items()):
        print(f'SPARE {cluster} at {x:.1f} {y:.1f} um, {len(spares[cluster])} cells')

    farthest = (0.0, None, None, 0.0)
    for name, x, y in cells:
        cluster, distance = min(((c, math.hypot(x - cx, y - cy)) for c, (cx, cy) in centres.items()),
                                key=lambda item: item[1])
        if distance > farthest[0]:
            cx, cy = centres[cluster]
            farthest = (distance, name, cluster, abs(x - cx) + abs(y - cy))
    distance, name, cluster, manhattan = farthest
    verdict = 'PASS' if distance <= reach_limit else 'FAIL'
    print(f'SPARE {verdict} farthest of {len(cells)} cells {distance:.1f} um from a cluster, '
          f'{manhattan:.1f} um Manhattan ({name} by its origin, nearest {cluster}; limit {reach_limit:.1f} um)')
    return 0 if verdict == 'PASS' and counted else 1


if __name__ == '__main__':
    if len(sys.argv) != 3:
        print('usage: spare_reach.py DEF LIMIT_UM')
        sys.exit(2)
    sys.exit(main(sys.argv[1], float(sys.argv[2])))
