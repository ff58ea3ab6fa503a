#!/usr/bin/env python3
import argparse
import json
import re
import statistics
import sys

TOLERANCE_PS = 2.0
KEPT = {"create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis", "set_load",
        "set_input_delay", "set_output_delay", "set_multicycle_path", "set_false_path", "set_max_delay",
        "set_min_delay", "set_input_transition"}
PORT = re.compile(r"get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))")


def fail(message):
    print(f"MODEL FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def statements(text):
    joined = re.sub(r"\\\n\s*", " ", text)
    for line in joined.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def ports_of(statement):
    return [(braced or bare).strip() for braced, bare in PORT.findall(statement)]


# CONSTRAINTS
# The block's constraints as written by the timer, split into the port
# constraints that both sides read and the derates that only the flat
# timing reads.
def split_constraints(args):
    lines = list(statements(read_text(args.block)))
    clocked = set()
    for line in lines:
        if line.split()[0] in ("set_input_delay", "set_output_delay"):
            clocked.update(ports_of(line))

    ports = []
    derates = []
    unbounded = []
    for line in lines:
        command = line.split()[0]
        if command == "current_design":
            continue
        if command == "set_timing_derate":
            derates.append(line)
            continue
        if command == "set_driving_cell":
            fail(f"{args.block} sets a driving cell, which the model counts into every arc: {line[:120]}")
        if command not in KEPT:
            fail(f"{args.block}: no rule for {command}: {line[:120]}")
        if "-reference_pin" in line:
            fail(f"{args.block} counts a port budget from a register: {line[:120]}")
        if re.search(r"get_(pins|cells|nets|lib_cells)\b", line):
            fail(f"{args.block} names an object inside the block, which the model has not: {line[:120]}")

        # A bound from a port that has no input delay (the resets in
        # operation) ends partly at gates with no check, which the model
        # cannot hold. It is left out on both sides.
        if command in ("set_max_delay", "set_min_delay") and "-from" in line:
            sources = ports_of(line.split("-from", 1)[1].split("-to", 1)[0])
            if sources and not clocked.intersection(sources):
                unbounded.extend(sources)
                print(f"MODEL bound left out: {line[:160]}")
                continue
            if clocked.intersection(sources) and set(sources) - clocked:
                fail(f"{args.block}: a bound mixes clocked and unclocked ports: {line[:120]}")

        # The model's arcs hold the insertion delay, so every bound counts
        # from the clock port.
        if "-ignore_clock_latency" in line:
            line = line.replace(" -ignore_clock_latency", "")
            print(f"MODEL bound counted from the clock port: {line[:160]}")
        ports.append(line)

    if not any(line.startswith("create_clock") for line in ports):
        fail(f"{args.block} defines no clock")
    if not derates:
        fail(f"{args.block} has no derate")
    with open(args.ports, "w") as file:
        file.write("\n".join(ports) + "\n")
    with open(args.derates, "w") as file:
        file.write("\n".join(derates) + "\n")
    with open(args.unbounded, "w") as file:
        file.write("".join(f"{port}\n" for port in sorted(set(unbounded))))
    print(f"MODEL constraints: {len(ports)} port lines, {len(derates)} derate lines, "
          f"{len(set(unbounded))} ports whose only bound was left out")


# SELFTEST INPUTS
# A copy of the model with every delay of one output's clock arcs 10 ps
# longer.
def shift_arc(args):
    text = read_text(args.liberty)
    start = text.find(f'pin("{args.pin}")')
    if start < 0:
        fail(f"{args.liberty} has no pin {args.pin}")
    end = text.find("\n    pin(", start + 1)
    group = text[start:end]
    shifted, count = re.subn(
        r'((?:cell_rise|cell_fall)\([^)]*\)\s*\{\s*values\()([^;]*?)(\);)',
        lambda match: match.group(1) + re.sub(
            r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
            lambda number: f"{float(number.group(0)) + args.shift:g}", match.group(2)) + match.group(3),
        group)
    if count == 0:
        fail(f"{args.liberty}: pin {args.pin} has no delay table")
    with open(args.out, "w") as file:
        file.write(text[:start] + shifted + text[end:])
    print(f"MODEL selftest: {count} tables of {args.pin} shifted by {args.shift:g} ps in {args.out}")


# COMPARISON
def read_slacks(path):
    table = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if len(fields) != 7 or fields[1] not in ("input", "output", "inout") or fields[2] not in ("clock", "data"):
            fail(f"{path}:{number} cannot be parsed: {line[:80]}")
        values = []
        for field in fields[3:]:
            if field == "INF":
                values.append(None)
                continue
            try:
                values.append(float(field))
            except ValueError:
                fail(f"{path}:{number} cannot be parsed: {line[:80]}")
        table[fields[0]] = {"direction": fields[1], "kind": fields[2], "setup": values[0], "hold": values[1],
                            "late": values[2], "early": values[3]}
    if not table:
        fail(f"{path} lists no port")
    return table


# A margin in ps, a share of the model's clock-to-output arc (outputs
# only), or both as in 5%+0.5.
def margin(spec, model_port, check):
    match = re.fullmatch(r"(?:(\d+(?:\.\d+)?)%)?\+?(\d+(?:\.\d+)?)?", spec)
    if not match or not any(match.groups()):
        fail(f"margin {spec} is neither ps nor a percentage")
    share, fixed = (float(value) if value else 0.0 for value in match.groups())
    if share and model_port["direction"] != "output":
        fail(f"margin {spec}: a share of the arc is for outputs only")
    arc = model_port["late" if check == "setup" else "early"]
    if share and arc is None:
        fail(f"margin {spec}: {check} at this output has no clock-to-output arc")
    return fixed + (abs(arc) * share / 100.0 if share else 0.0)


def compare(args):
    tag = f"{args.name} {args.corner}"
    model = read_slacks(args.model)
    flat_off = read_slacks(args.flat_off)
    flat_on = read_slacks(args.flat_on)
    failures = []

    only_model = sorted(set(model) - set(flat_off))
    only_flat = sorted(set(flat_off) - set(model))
    if only_model or only_flat:
        failures.append(f"{tag}: ports on one side only: model {' '.join(only_model[:8]) or '-'}, "
                        f"flat {' '.join(only_flat[:8]) or '-'}")
    if set(flat_on) != set(flat_off):
        failures.append(f"{tag}: the flat timing lists other ports with the derates on")

    clocks = []
    unconstrained = []
    compared = {"input": 0, "output": 0}
    differences = []
    pessimism = []
    optimistic = []
    for name in sorted(set(model) & set(flat_off) & set(flat_on)):
        block, off, on = model[name], flat_off[name], flat_on[name]
        if block["direction"] != off["direction"]:
            failures.append(f"{tag}: {name} is an {block['direction']} of the model and an {off['direction']} "
                            "of the netlist")
            continue
        if "clock" in (block["kind"], off["kind"]):
            if block["kind"] != off["kind"]:
                failures.append(f"{tag}: {name} is a clock on one side only")
            clocks.append(name)
            continue
        timed = False
        for check in ("setup", "hold"):
            values = (block[check], off[check], on[check])
            if values.count(None) == 3:
                continue
            if None in values:
                failures.append(f"{tag}: {name} {check} is timed on one side only "
                                f"(model {block[check]}, flat {off[check]}, derated {on[check]})")
                continue
            timed = True
            differences.append((abs(block[check] - off[check]), block[check] - off[check], name, check))
            direction = block["direction"]
            spec = getattr(args, f"{'output' if direction == 'output' else 'input'}_{check}")
            with_margin = block[check] - margin(spec, block, check)
            extra = on[check] - with_margin
            pessimism.append((extra, name, check))
            if extra < -0.001:
                optimistic.append((extra, name, check))
        if timed:
            compared[block["direction"] if block["direction"] in compared else "input"] += 1
        else:
            unconstrained.append(name)

    if not differences:
        failures.append(f"{tag}: no port is timed on both sides")
    unexpected = sorted(set(unconstrained) - set(args.unconstrained.split()))
    if unexpected:
        failures.append(f"{tag}: untimed ports not listed as unconstrained: {' '.join(unexpected)}")
    differences.sort(reverse=True)
    outside = [entry for entry in differences if entry[0] > TOLERANCE_PS]
    with open(args.outside, "w") as file:
        file.write("".join(f"{name} {check} {signed:+.2f}\n" for _, signed, name, check in outside))
    for _, signed, name, check in outside[:10]:
        failures.append(f"{tag} derates off: {name} {check} model {model[name][check]:.2f} ps, "
                        f"flat {flat_off[name][check]:.2f} ps ({signed:+.2f})")
    if outside:
        failures.append(f"{tag} derates off: {len(outside)} checks outside {TOLERANCE_PS:g} ps")
    optimistic.sort()
    for extra, name, check in optimistic[:10]:
        failures.append(f"{tag} derates on: {name} {check} optimistic by {-extra:.2f} ps with the margins")
    if optimistic:
        failures.append(f"{tag} derates on: {len(optimistic)} checks optimistic")

    margins = (f"setup {args.input_setup} in, {args.output_setup} out; hold {args.input_hold} in, "
               f"{args.output_hold} out")
    count = (f"{compared['input']} inputs and {compared['output']} outputs compared, {len(clocks)} clocks "
             f"({' '.join(clocks)}), {len(unconstrained)} unconstrained ({' '.join(unconstrained) or '-'})")
    summary = {"name": args.name, "corner": args.corner, "inputs": compared["input"],
               "outputs": compared["output"], "clocks": clocks, "unconstrained": unconstrained,
               "margins": margins, "outside": len(outside), "optimistic": len(optimistic)}
    setup_failed = bool(only_model or only_flat or set(flat_on) != set(flat_off) or not differences or unexpected)
    lines = [("FAIL" if setup_failed else "PASS", f"{tag}: {count}")]
    if differences:
        worst, signed, name, check = differences[0]
        summary.update(worst_difference=round(signed, 2), worst_difference_port=f"{name} {check}")
        lines.append(("FAIL" if outside else "PASS",
                      f"{tag} derates off: worst difference {signed:+.2f} ps at {name} {check}, "
                      f"{len(outside)} checks outside {TOLERANCE_PS:g} ps"))
    if pessimism:
        pessimism.sort()
        most, name, check = pessimism[-1]
        median = statistics.median(entry[0] for entry in pessimism)
        summary.update(worst_pessimism=round(most, 2), worst_pessimism_port=f"{name} {check}",
                       median_pessimism=round(median, 2), least_pessimism=round(pessimism[0][0], 2))
        lines.append(("FAIL" if optimistic else "PASS",
                      f"{tag} derates on, margins {margins}: pessimism up to {most:.2f} ps at {name} {check}, "
                      f"median {median:.2f} ps, least {pessimism[0][0]:+.2f} ps, {len(optimistic)} optimistic"))
    summary["pass"] = not failures
    with open(args.summary, "w") as file:
        json.dump(summary, file, indent=1)

    for word, line in lines:
        print(f"MODEL {word} {line}")
    for line in failures:
        print(f"MODEL FAIL {line}")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser(description="Liberty model against the flat timing, port by port")
    commands = parser.add_subparsers(dest="command", required=True)

    split = commands.add_parser("constraints")
    split.add_argument("block")
    split.add_argument("--ports", required=True)
    split.add_argument("--derates", required=True)
    split.add_argument("--unbounded", required=True)

    shift = commands.add_parser("shift")
    shift.add_argument("liberty")
    shift.add_argument("--pin", required=True)
    shift.add_argument("--shift", type=float, default=10.0)
    shift.add_argument("--out", required=True)

    check = commands.add_parser("compare")
    check.add_argument("--name", required=True)
    check.add_argument("--corner", required=True)
    check.add_argument("--model", required=True)
    check.add_argument("--flat-off", required=True)
    check.add_argument("--flat-on", required=True)
    check.add_argument("--input-setup", default="0")
    check.add_argument("--input-hold", default="0")
    check.add_argument("--output-setup", default="0")
    check.add_argument("--output-hold", default="0")
    check.add_argument("--outside", required=True)
    check.add_argument("--unconstrained", default="",
                       help="ports expected to have no timing on either side")
    check.add_argument("--summary", required=True)

    args = parser.parse_args()
    {"constraints": split_constraints, "shift": shift_arc, "compare": compare}[args.command](args)


if __name__ == "__main__":
    main()
