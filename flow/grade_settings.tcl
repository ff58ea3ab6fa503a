# ECO HOOKS
# No ECO follows the grade, so no net is held for one.
set eco_hook_nets {}
set eco_hook_count 0
