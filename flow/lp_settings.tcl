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
