#!/usr/bin/env python3
"""Spare cells of a routed DEF by cluster and kind, and the reach of the grid."""
import argparse
import math
import re
import sys
from collections import defaultdict

COMPONENT = re.compile(r'^- (\S+) (\S+) .*\+ (?:PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \)')
SKIPPED = ('TAPCELL', 'FILLER', 'DECAP', 'fakeregfile')

# Loop endpoints as the loop check finds them: the gather endpoints and the
# stcx check's cone.
LOOP_ENDPOINT = re.compile(
    r'^u_store_queue\.((valid|open|pending)_q\[\d+\]|mask_q\[\d+\]\[\d+\]'
    r'|(tail|count|unsent|free|write_valid)_q($|[^A-Za-z0-9_])'
    r'|g_entry\[\d+\]\.u_entry_gate\.u_icg$|u_write_gate\.u_icg$)')
LOOP_KINDS = ('NAND2', 'NOR2', 'INV', 'AOI22', 'OAI22', 'AO22')


def cell_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        macro = None
        with open(lef) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == 'MACRO':
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == 'SIZE':
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def kind_of(master):
    match = re.match(r'([A-Z0-9]+?)x', master)
    return match.group(1) if match and match.group(1) in LOOP_KINDS else None


def loop_reach(endpoints, spare_cells, loop_clusters, reach_limit):
    """Every loop endpoint to its nearest spare of each kind, in Manhattan distance."""
    ok = True
    kinds_wanted = set(LOOP_KINDS) | {'TIEHI', 'TIELO'}
    for cluster, members in sorted(loop_clusters.items()):
        kinds = {kind_of(master) or master.split('x')[0] for master, _, _ in members}
        if not kinds_wanted <= kinds:
            print(f'SPARE FAIL loop cluster {cluster} lacks {", ".join(sorted(kinds_wanted - kinds))}')
            ok = False
    if not loop_clusters:
        print('SPARE FAIL no loop cluster (spare_loop_*) in the DEF')
        ok = False
    if not endpoints:
        print('SPARE FAIL no loop endpoint found in the DEF')
        return False
    for kind in LOOP_KINDS:
        places = [(x, y) for master, x, y in spare_cells if kind_of(master) == kind]
        if not places:
            print(f'SPARE FAIL no spare of kind {kind}')
            ok = False
            continue
        beyond = 0
        farthest = (0.0, None)
        for name, x, y in endpoints:
            distance = min(abs(x - px) + abs(y - py) for px, py in places)
            if distance > reach_limit:
                beyond += 1
            if distance > farthest[0]:
                farthest = (distance, name)
        verdict = 'PASS' if beyond == 0 else 'FAIL'
        ok = ok and beyond == 0
        print(f'SPARE {verdict} loop reach {kind:5s} farthest {farthest[0]:.1f} um Manhattan ({farthest[1]}), '
              f'{beyond} of {len(endpoints)} endpoints beyond {reach_limit:.1f} um')
    return ok


def main(def_file, reach_limit, loop_limit=None, lef_files=(), clusters_wanted=24, cells_wanted=22,
         flops_wanted=48):
    units = None
    spares = defaultdict(list)
    loop_clusters = defaultdict(list)
    spare_cells = []
    endpoints = []
    cells = []
    sizes = cell_sizes(lef_files)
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
            if loop_limit is not None:
                if master not in sizes:
                    print(f'SPARE FAIL no size for {master} in the LEF files')
                    return 1
                width, height = sizes[master]
                centre = (x + width / 2, y + height / 2)
                plain = name.replace('\\', '')
                if LOOP_ENDPOINT.match(plain):
                    endpoints.append((plain, *centre))
                if name.startswith('spare_'):
                    spare_cells.append((master, *centre))
                loop = re.match(r'(spare_loop_\d+)_', name)
                if loop:
                    loop_clusters[loop.group(1)].append((master, *centre))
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
    looped = True
    if loop_limit is not None:
        loop_total = sum(len(members) for members in loop_clusters.values())
        placed = len(cells) + total
        print(f'SPARE loop clusters {len(loop_clusters)}, {loop_total} cells; all spares {total + loop_total} '
              f'of {placed} placed cells ({100.0 * (total + loop_total) / placed:.2f}%)')
        looped = loop_reach(endpoints, spare_cells, loop_clusters, loop_limit)
    return 0 if verdict == 'PASS' and counted and looped else 1


if __name__ == '__main__':
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('limit_um', type=float)
    parser.add_argument('--loop-reach', type=float)
    parser.add_argument('--lef', nargs='+', default=[])
    arguments = parser.parse_args()
    if arguments.loop_reach is not None and not arguments.lef:
        parser.error('--loop-reach needs --lef')
    sys.exit(main(arguments.def_file, arguments.limit_um, arguments.loop_reach, arguments.lef))
