source [file dirname [info script]]/util.tcl

# FINAL DATABASE
set ::clock_tree_built 1
set eco_dir $::env(ECO_DIR)
set route_dir $::env(ROUTE_DIR)
read_libraries $corners
set_mode $operating_mode
read_def $eco_dir/final.def
read_constraints
add_test_mode
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# CHECKS
# The router's own checker on the whole spliced database: the scratch
# session saw every other net as fixed wiring only.
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: $message"
}
detailed_route -check_only -output_drc $route_dir/eco.drc.rpt
if {![file exists $route_dir/eco.drc.rpt]} {
  fail "the router's checker wrote no report"
}
set report [open $route_dir/eco.drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "DRC $violations router violations"
if {$violations > 0} {
  fail "$violations router violations in the spliced database"
}
set wiring [check_wiring]
puts "WIRING $wiring faults"
if {$wiring > 0} {
  fail "$wiring wiring faults"
}
set antennas [check_antennas -report_file $route_dir/eco.antenna.rpt]
puts "ANTENNA $antennas violations"
if {$antennas > 0} {
  fail "$antennas antenna violations"
}
check_macros
check_supply_pins

# OUTPUTS
write_db $route_dir/$design.final.odb
write_verilog -remove_cells [concat $tap_master [fill_masters]] $route_dir/$design.v
extract_parasitics -ext_model_file $rcx_rules
write_spef $route_dir/$design.final.spef
read_spef $route_dir/$design.final.spef
report_setup eco
report_hold eco
