include = "signoff/elder_l2if_compact.limits.toml"
design = "build/compact/src/design.json"

# The test modes pulse both clocks from one tester source. In operation the SDC
# bounds every path between them, so they stay unrelated there.
related_clocks = [["core_clk", "l2_clk"]]

[files]
synth = "build/compact/synth/elder_l2if.v"
def = "build/compact/route/elder_l2if.final.def"
gds = "build/compact/route/elder_l2if.gds"

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["build/compact/src/tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/compact/src/tb/macros/fakeregfile_128x64.sv"]

# MODES
# Revision B's constraints, then what the build changes in them.
[[mode]]
name = "func"
sdc = ["constraints/elder_l2if.sdc", "constraints/elder_l2if_lp.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/elder_l2if.sdc", "constraints/elder_l2if_lp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/elder_l2if.sdc", "constraints/elder_l2if_lp.sdc"]

# COVERAGE
[[coverage.exclude]]
module = "l2if_find_first"
text = ["end else if (position < WIDTH) begin"]
reason = "every instance is 16, 64, 128 or 256 wide, a power of two, so no leaf position lies past the vector"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_request_fifo.write_gray_q", "u_request_fifo.read_gray_q"]
reason = "Gray-coded FIFO pointers, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.u_core_reset_core.stage2_q"]
reason = "the core side's out-of-reset state, into a two-flop synchronizer on l2_clk"

[[crossing]]
scheme = "qualified"
from = ["u_request_fifo.g_entry[*].word_q"]
reason = "FIFO words are read through the head multiplexer only once the synchronized write pointer shows them"

[[crossing]]
scheme = "reset"
from = ["l2_rst_n", "core_rst_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through the two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["l2_rst_n", "core_rst_n"]
modes = ["capture", "shift"]
reason = "test_mode bypasses the reset synchronizers, so in the test modes the tester drives both resets straight to the registers"

# REVISION B
# The build is revision B's function: its aged-entry runs go beside revision
# A's twelve, which the design file keeps.
[[extra_bench]]
top = "elder_l2if_tb"
files = ["build/compact/src/model/elder_l2if_model.sv", "build/compact/src/tb/elder_l2if_tb_io.sv",
  "build/compact/src/tb/elder_l2if_tb_pkg.sv", "build/compact/src/tb/elder_l2if_tb.sv"]
inc = ["build/compact/src/tb"]
plusargs = ["+test=aging", "+test=aging_boundary", "+test=aging_reset", "+test=aging_config"]

# COMPACT SLOT
# The build takes the 188.46 x 94.23 um slot with the base's ports in the
# same order along its edges. Pins, outline, placement, clock tree and
# routing are new.
[frozen]
start = "build/lp/route/elder_l2if.final.def"
keep = ["ports", "pin_order"]
reason = "the compact build replaces the tapeout base in a smaller slot of the top level, with the same ports in the same order along shorter edges"

# LOW-POWER BUILD
# The first SRAM read after an idle gap, on each SRAM kind, with the check at
# the register files' clock pins beside it.
[[extra_bench]]
top = "lp_bench_tb"
files = ["build/compact/src/model/elder_l2if_model.sv", "build/compact/src/tb/elder_l2if_tb_io.sv",
  "build/compact/src/tb/elder_l2if_tb_pkg.sv", "tests/lp/lp_bench_pkg.sv", "tests/lp/lp_bench_tb.sv",
  "tests/lp/lp_sram_pin_bind.sv"]
inc = ["build/compact/src/tb"]
plusargs = ["+test=lp_store_first_read", "+test=lp_return_first_read", "+test=lp_stall_release"]

# No clock edge at a register file's clock pin while its enable is low, on the
# released workload and random runs. Mutants are simulated on a flattened
# design, in which only the register files stay modules, so the check is bound
# into them. The clock-edge run of make lp-bench, bound into the SRAM wrappers,
# has no wrapper to bind to there. The extra plusarg names these runs apart
# from the released ones.
[[extra_bench]]
top = "elder_l2if_tb"
files = ["build/compact/src/model/elder_l2if_model.sv", "build/compact/src/tb/elder_l2if_tb_io.sv",
  "build/compact/src/tb/elder_l2if_tb_pkg.sv", "build/compact/src/tb/elder_l2if_tb.sv", "tests/lp/lp_sram_pin_bind.sv"]
inc = ["build/compact/src/tb"]
plusargs = ["+test=workload +sram_pins", "+test=random +seed=1 +sram_pins", "+test=random +seed=2 +sram_pins"]

# REVISION C
# Directed runs with the invalidate granule set: each fails on the
# low-power build's RTL (make revc-bench shows it). The granule is
# synthesized here, not made of spares.
[[extra_bench]]
top = "elder_l2if_tb"
files = ["build/compact/src/model/elder_l2if_model.sv", "build/compact/src/tb/elder_l2if_tb_io.sv",
  "build/compact/src/tb/elder_l2if_tb_pkg.sv", "build/compact/src/tb/elder_l2if_tb.sv"]
inc = ["build/compact/src/tb"]
plusargs = ["+test=revc_inv_other_half", "+test=revc_stcx_same_cycle", "+test=revc_larx_same_cycle",
  "+test=revc_bit_toggle", "+test=revc_reset", "+test=revc_inv_after_packet"]
