include = "signoff/elder_l2if.limits.toml"
design = "build/eco/src/design.json"

# The test modes pulse both clocks from one tester source. In operation the SDC
# bounds every path between them, so they stay unrelated there.
related_clocks = [["core_clk", "l2_clk"]]

[files]
synth = "build/eco/synth/elder_l2if.v"
def = "build/eco/elder_l2if.final.def"
gds = "build/eco/elder_l2if.gds"

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/tb/macros/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/elder_l2if.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/elder_l2if.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/elder_l2if.sdc"]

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
# The aged-entry tests run beside revision A's twelve runs, which the
# design file keeps.
[[extra_bench]]
top = "elder_l2if_tb"
files = ["build/eco/src/model/elder_l2if_model.sv", "build/eco/src/tb/elder_l2if_tb_io.sv",
  "build/eco/src/tb/elder_l2if_tb_pkg.sv", "build/eco/src/tb/elder_l2if_tb.sv"]
inc = ["build/eco/src/tb"]
plusargs = ["+test=aging", "+test=aging_boundary", "+test=aging_reset", "+test=aging_config"]

[frozen]
start = "build/route/elder_l2if.final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_store_queue.age_q*"]
reason = "the age counter's flops are new, and hang on existing l2_clk leaf nets"

[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 400
