#!/usr/bin/env python3
# Counts the instances that the functional ECO added to or moved in the
# routed revision A layout, from the two DEF files, fill aside.
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
FILL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_")


def fail(message):
    print(f"CHECK eco_count FAIL cannot run: {message}")
    sys.exit(1)


def read_components(path):
    components = {}
    declared = None
    inside = False
    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    with handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.strip().startswith("-"):
                continue
            match = COMPONENT.match(line)
            if not match:
                fail(f"unparsed component line in {path}: {line.strip()}")
            name, master, _, x, y, orient = match.groups()
            components[name] = (master, int(x), int(y), orient)
    if declared is None or declared != len(components):
        fail(f"{path} declares {declared} components and lists {len(components)}")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="routed revision A DEF")
    parser.add_argument("final", help="routed revision B DEF")
    parser.add_argument("--limit", type=int, default=400)
    parser.add_argument("--fault", help="write a copy of FINAL with one more instance moved than the limit allows")
    args = parser.parse_args()

    start = read_components(args.start)
    final = read_components(args.final)

    if args.fault:
        moved = 0
        with open(args.final) as source, open(args.fault, "w") as target:
            for line in source:
                match = COMPONENT.match(line)
                if match and moved <= args.limit and not FILL.match(match.group(2)) and match.group(1) in start \
                        and "PLACED" in line:
                    x = int(match.group(4))
                    line = line.replace(f"( {x} ", f"( {x + 54} ", 1)
                    moved += 1
                target.write(line)
        print(f"FAULT {moved} instances shifted by one site in {args.fault}")
        return

    added = [name for name, data in final.items() if name not in start and not FILL.match(data[0])]
    removed = [name for name, data in start.items() if name not in final and not FILL.match(data[0])]
    moved = [name for name, data in final.items()
             if name in start and not FILL.match(data[0]) and start[name][1:] != data[1:]]
    resized = [name for name, data in final.items()
               if name in start and not FILL.match(data[0]) and start[name][0] != data[0]]
    fill_added = sum(1 for name, data in final.items() if name not in start and FILL.match(data[0]))
    fill_removed = sum(1 for name, data in start.items() if name not in final and FILL.match(data[0]))

    for name in moved[:10]:
        print(f"ECO moved {name}")
    for name in removed[:10]:
        print(f"ECO removed {name}")
    count = len(added) + len(moved)
    passed = count <= args.limit and not removed
    print(f"CHECK eco_count {'PASS' if passed else 'FAIL'} {count} instances added or moved (limit {args.limit}): "
          f"{len(added)} added, {len(moved)} moved, {len(removed)} removed, {len(resized)} resized; "
          f"fill {fill_added} added, {fill_removed} removed")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
