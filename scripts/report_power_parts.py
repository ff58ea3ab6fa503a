#!/usr/bin/env python3
"""Power by part from sign-off's power report by instance.

Usage: report_power_parts.py REPORT_DIR [MACRO_MW]

REPORT_DIR is a sign-off run folder (report.json, power/instances.tsv).
The parts add up to sign-off's power_mw, or the script fails.
"""
import csv
import json
import re
import sys
from pathlib import Path

CLOCK_TREE = re.compile(r"^(clkbuf_|sram_clock_|.*_phase)")
FLOPS = re.compile(r"^(DFF|SDF|DHL|DLL)")
SRAM_GATE = "ICGx5"


def fail(message):
    print(f"POWER FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: report_power_parts.py REPORT_DIR [MACRO_MW]")
    folder = Path(sys.argv[1])
    macro_mw = float(sys.argv[2]) if len(sys.argv) == 3 else 3.0
    report_file = folder / "report.json"
    table_file = folder / "power" / "instances.tsv"
    for path in (report_file, table_file):
        if not path.is_file():
            fail(f"{path} missing")
    figures = json.loads(report_file.read_text()).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{report_file} has no power_mw")

    parts = {}
    macros = 0

    def add(part, watts):
        parts[part] = parts.get(part, 0.0) + 1e3 * watts

    with table_file.open() as table:
        rows = csv.DictReader(table, delimiter="\t")
        expected = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not expected <= set(rows.fieldnames or []):
            fail(f"{table_file} lacks columns {sorted(expected - set(rows.fieldnames or []))}")
        for row in rows:
            try:
                internal, switching, leakage, total = (float(row[key]) for key in
                                                       ("internal_w", "switching_w", "leakage_w", "total_w"))
            except ValueError:
                fail(f"unparsed line for {row['instance']}")
            cell = row["cell"]
            if cell.startswith("fakeregfile_"):
                macros += 1
                add("SRAM clock pins and internal", internal)
                add("SRAM pins switching", switching)
                add("SRAM leakage", leakage)
            elif cell.startswith(SRAM_GATE):
                add("SRAM clock gates", total)
            elif cell.startswith("ICG"):
                add("register clock gates", total)
            elif FLOPS.match(cell):
                add("flops", total)
            elif CLOCK_TREE.match(row["instance"]):
                add("clock tree buffers", total)
            else:
                add("logic", total)
    if macros == 0:
        fail("no SRAM in the table")
    parts["SRAM fixed (%.1f mW each)" % macro_mw] = macros * macro_mw

    total = sum(parts.values())
    print(f"POWER {folder}: {macros} SRAMs")
    for part, value in parts.items():
        print(f"POWER {part:32s} {value:8.2f} mW")
    print(f"POWER {'total':32s} {total:8.2f} mW")
    print(f"POWER {'sign-off power_mw':32s} {figures['power_mw']:8.2f} mW")
    if abs(total - figures["power_mw"]) > 0.05:
        fail(f"the parts add up to {total:.2f} mW, sign-off's power_mw is {figures['power_mw']:.2f} mW")


if __name__ == "__main__":
    main()
