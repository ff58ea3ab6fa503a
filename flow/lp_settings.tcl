# THE LOW-POWER BUILD OF REVISION B
# Read after flow/settings.tcl, for the build under build/lp.

# ECO HOOKS
# Revision B's term is in the RTL and no ECO follows, so no net is held for one.
set eco_hook_nets {}
set eco_hook_count 0

# SRAM CLOCK GATES
# Every SRAM clock pin hangs behind a gate of its own, which the clock tree
# stage places beside the SRAM in the place of the branch buffer. The
# low-threshold gate gives the SRAM pins of the north row 15 ps more advance
# at FF than the regular one, which left them under the 45 ps their hold needs.
set sram_gate_master ICGx5_ASAP7_75t_R
set sram_gate_cell ICGx5_ASAP7_75t_SL

# SPARE CELLS
# The tapeout base carries about 1% of its cells as spares for a metal-only
# ECO, in clusters 27 um apart across and 36 um apart up the core, so that
# every cell has one within about 23 um. The west column lies in the FIFO
# band and clocks its spare flops from core_clk.
set spare_columns {10 37 64 91 118 145 172 199}
set spare_rows {16 52 88}
set spare_core_clk_columns 1
set spare_mix {SDFHx1 2 NAND2x1 2 NOR2x1 2 NOR2x2 1 INVx1 3 AOI22x1 2 OAI22x1 2 AO22x1 2 XOR2x1 1 XNOR2x1 1
  BUFx4 1 HB1xp67 1}
set spare_tie_high TIEHIx1
set spare_tie_low TIELOx1
set spare_vt R
