# ECO HOOKS
# No ECO follows the grade, so no net is held for one.
set eco_hook_nets {}
set eco_hook_count 0

# PLACEMENT
# At 1000 ps the repair at global route adds several hundred hold and
# repair buffers among the store and load queue flops, which left two
# gcell edges over the adjusted capacity there at the 0.62 target.
set gp_density 0.58
