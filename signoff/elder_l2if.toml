include = "signoff/elder_l2if.limits.toml"
design = "design.json"

# The test modes pulse both clocks from one tester source. In operation the SDC
# bounds every path between them, so they stay unrelated there.
related_clocks = [["core_clk", "l2_clk"]]

[files]
synth = "build/synth/elder_l2if.v"
def = "build/route/elder_l2if.final.def"
gds = "build/route/elder_l2if.gds"

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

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
