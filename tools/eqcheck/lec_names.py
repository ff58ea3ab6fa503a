#!/usr/bin/env python3
"""Names the base's registers as revision C's synthesis names them, for the
equivalence checker, which pairs registers by name.

Revision C's netlist is the base's routed netlist with the ECO's spares,
while the checker's hints come from a synthesis of revision C's RTL. Each
synthesis records in its ladder (stages/ladder.txt) the instance that keeps
each RTL register. Where the two syntheses keep the same RTL register under
different instance names, the copy of the netlist that the checker reads
takes revision C's name. A name changes no function, and the checker still
proves every register's inputs and every output.

usage: lec_names.py NETLIST BASE_LADDER REVC_LADDER OUT
"""
import re
import sys


def fail(message):
    print(f"LEC-NAMES FAIL {message}")
    sys.exit(1)


def ladder(path):
    """{RTL register: (fate, instance, pin, polarity)} of a ladder file."""
    rows = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("stage", "array"):
                continue
            if len(fields) < 5:
                fail(f"unread line in {path}: {line.strip()[:80]}")
            rows[fields[0]] = tuple(fields[1:5])
    if not rows:
        fail(f"{path} lists no register")
    return rows


def main(netlist, base_path, revc_path, out):
    base, revc = ladder(base_path), ladder(revc_path)
    text = open(netlist).read()
    renames = []
    for register in sorted(set(base) & set(revc)):
        (base_fate, base_instance, base_pin, base_polarity) = base[register]
        (revc_fate, revc_instance, revc_pin, revc_polarity) = revc[register]
        if base_fate != "kept" or revc_fate != "kept" or base_instance == revc_instance:
            continue
        if (base_pin, base_polarity) != (revc_pin, revc_polarity):
            fail(f"{register} is kept at {base_instance}/{base_pin} ({base_polarity}) in the base and at "
                 f"{revc_instance}/{revc_pin} ({revc_polarity}) in revision C, which a name cannot pair")
        renames.append((register, base_instance, revc_instance))
    for register, old, new in renames:
        pattern = re.compile(rf"^(\s*\w+\s+)\\{re.escape(old)}(\s+\()", re.M)
        if re.search(rf"^\s*\w+\s+\\{re.escape(new)}\s+\(", text, re.M):
            fail(f"{new} is already an instance of {netlist}")
        text, count = pattern.subn(lambda match: match.group(1) + "\\" + new + match.group(2), text)
        if count != 1:
            fail(f"{count} instances named {old} in {netlist}, one expected")
    with open(out, "w") as stream:
        stream.write(text)
    print(f"LEC-NAMES {len(renames)} registers of {len(revc)} take revision C's instance names")
    for register, old, new in renames:
        print(f"LEC-NAMES {register}: {old} -> {new}")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        print(__doc__.strip().splitlines()[-1])
        sys.exit(2)
    main(*sys.argv[1:])
