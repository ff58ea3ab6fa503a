source [file dirname [info script]]/util.tcl

set ::clock_tree_built 1
load_stage $::env(ROUTE_FROM) $cts_dir $corners
add_test_mode
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
set congestion $route_dir/8_global_route.congestion.rpt
route_globally $congestion first
estimate_parasitics -global_routing
report_setup global_route
report_hold global_route

# TIMING REPAIR
if {[vt_share] > $slvt_share_max - 0.01} {
  set_dont_use {*_ASAP7_75t_SL}
  puts "VT SLVT barred for repair"
}
repair_design_all
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use $hold_buffers

# Only the nets that legalization moves are routed again.
global_route -start_incremental
detailed_placement -max_displacement $dp_max_displacement
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
check_overflow $congestion repaired
if {[catch {check_placement -verbose -report_file_name $route_dir/8_global_route.placement.rpt} message]} {
  fail "placement is not legal: $message"
}

# STAGE CHECKS
global_connect
check_macros
check_supply_pins
estimate_parasitics -global_routing
check_constraints
report_setup global_route
report_hold global_route
report_clock_arrivals global_route
set slvt [vt_share]
if {$slvt > $slvt_share_max} {
  fail [format "SLVT share %.1f%% is over %.0f%%" [expr {100 * $slvt}] [expr {100 * $slvt_share_max}]]
}
puts [format "UTILIZATION %.1f%%" [expr {100 * [utilization]}]]
save_stage 8_global_route $route_dir
