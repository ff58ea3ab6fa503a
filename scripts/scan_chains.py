#!/usr/bin/env python3
import re
import sys

chain_path, netlist_path, map_path = sys.argv[1:4]

# CHAIN FILE
chains = []
with open(chain_path) as chain_file:
    for number, line in enumerate(chain_file, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "chain":
            if len(words) != 6:
                sys.exit(f"{chain_path}:{number}: cannot read chain header: {line.strip()}")
            index, clock, length, scan_in, scan_out = int(words[1]), words[2], int(words[3]), words[4], words[5]
            if index != len(chains) or scan_in != f"scan_in[{index}]" or scan_out != f"scan_out[{index}]":
                sys.exit(f"{chain_path}:{number}: chain {index} out of order or on other ports")
            chains.append({"clock": clock, "length": length, "stages": []})
        elif line.startswith("  ") and len(words) == 1 and chains:
            chains[-1]["stages"].append(words[0].replace("\\", ""))
        else:
            sys.exit(f"{chain_path}:{number}: cannot read line: {line.strip()}")

if len(chains) != 16:
    sys.exit(f"{chain_path}: {len(chains)} chains, expected 16")
for index, chain in enumerate(chains):
    if len(chain["stages"]) != chain["length"]:
        sys.exit(f"chain {index}: header gives {chain['length']} stages, file lists {len(chain['stages'])}")

# SCAN FLOPS OF THE NETLIST
instance = re.compile(r"^\s*(SDF\w+)\s+\\?(\S+)\s")
scan_flops = set()
with open(netlist_path) as netlist:
    for line in netlist:
        match = instance.match(line)
        if match:
            scan_flops.add(match.group(2))

listed = [name for chain in chains for name in chain["stages"]]
if len(set(listed)) != len(listed):
    sys.exit("a flop is listed in more than one place")
missing = [name for name in listed if name not in scan_flops]
if missing:
    sys.exit(f"{len(missing)} listed stages are no scan flops of the netlist, first {missing[0]}")
unlisted = scan_flops - set(listed)
if unlisted:
    sys.exit(f"{len(unlisted)} scan flops of the netlist are on no chain, first {sorted(unlisted)[0]}")

# CHAIN MAP FOR THE BENCH
# Sizes go into a package, and the stage outputs into a module that the bench instantiates.
longest = max(chain["length"] for chain in chains)
with open(map_path, "w") as map_file:
    map_file.write("package scan_chains_pkg;\n")
    map_file.write(f"  localparam int CHAINS = {len(chains)};\n")
    map_file.write(f"  localparam int MAX_LENGTH = {longest};\n")
    map_file.write("  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};\n")
    map_file.write("endpackage\n\n")
    map_file.write("module scan_chain_map;\n")
    map_file.write("  import scan_chains_pkg::*;\n\n")
    map_file.write("  logic [MAX_LENGTH-1:0] stage_qn [CHAINS];\n\n")
    for index, chain in enumerate(chains):
        for position, name in enumerate(chain["stages"]):
            map_file.write(f"  assign stage_qn[{index}][{position}] = scan_shift_tb.dut.\\{name} .QN;\n")
        for position in range(chain["length"], longest):
            map_file.write(f"  assign stage_qn[{index}][{position}] = 1'b0;\n")
    map_file.write("endmodule\n")

print(f"SCAN {len(chains)} chains, {len(listed)} stages, longest {longest}")
