#!/usr/bin/env python3
import argparse
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def fail(message):
    print(f"MODEL FAIL {message}")
    sys.exit(1)


# LIBERTY PORTS
# Returns the cell's name, and its ports in file order as (name, direction,
# msb, lsb), with msb and lsb None for a single pin.
def read_ports(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    types = {}
    ports = []
    stack = []
    cell = None
    for line in lines:
        line = re.sub(r'/\*.*?\*/', '', line)
        group = GROUP.match(line)
        if group:
            kind, name = group.groups()
            holder = None
            if kind == "cell" and len(stack) == 1:
                if cell is not None:
                    fail(f"{path} holds more than one cell")
                cell = name
            elif kind == "type" and len(stack) == 1:
                holder = types.setdefault(name, {})
            elif kind in ("pin", "bus") and len(stack) == 2 and stack[1][0] == "cell":
                holder = {"name": name, "kind": kind}
                ports.append(holder)
            stack.append((kind, holder))
        else:
            attribute = ATTRIBUTE.match(line)
            if attribute and stack and stack[-1][1] is not None:
                stack[-1][1][attribute.group(1)] = attribute.group(2).strip()
        for _ in range(line.count("}")):
            if not stack:
                fail(f"{path} has an unbalanced brace")
            stack.pop()
    if stack:
        fail(f"{path} ends inside a group")
    if cell is None:
        fail(f"{path} holds no cell")

    result = []
    for port in ports:
        direction = port.get("direction")
        if direction not in ("input", "output", "inout"):
            fail(f"{path}: port {port['name']} has no direction")
        if port["kind"] == "pin":
            result.append((port["name"], direction, None, None))
            continue
        bus_type = types.get(port.get("bus_type", ""))
        if bus_type is None or "bit_from" not in bus_type or "bit_to" not in bus_type:
            fail(f"{path}: bus {port['name']} has no type with bit_from and bit_to")
        result.append((port["name"], direction, int(bus_type["bit_from"]), int(bus_type["bit_to"])))
    return cell, result


def main():
    parser = argparse.ArgumentParser(description="Verilog top that holds one Liberty cell")
    parser.add_argument("liberty")
    parser.add_argument("--top", required=True)
    parser.add_argument("--instance", default="u_model")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cell, ports = read_ports(args.liberty)
    if not ports:
        fail(f"{args.liberty}: cell {cell} has no port")

    lines = [f"module {args.top} ("]
    lines.append(",\n".join(f"    {name}" for name, _, _, _ in ports))
    lines.append(");")
    for name, direction, msb, lsb in ports:
        width = "" if msb is None else f"[{msb}:{lsb}] "
        lines.append(f"  {direction} {width}{name};")
    lines.append("")
    lines.append(f"  {cell} {args.instance} (")
    lines.append(",\n".join(f"    .{name}({name})" for name, _, _, _ in ports))
    lines.append("  );")
    lines.append("endmodule")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")

    bits = sum(1 if msb is None else abs(msb - lsb) + 1 for _, _, msb, lsb in ports)
    print(f"MODEL top {args.top}: cell {cell}, {len(ports)} ports, {bits} bits")


if __name__ == "__main__":
    main()
