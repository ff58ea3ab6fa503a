source [file dirname [info script]]/util.tcl

# HOLD ECO ON THE ROUTED LAYOUT
# A port register can lose a few picoseconds of hold between the global
# route estimate and the extracted wires. Each endpoint still below the
# margin gets delay cells ahead of its pin, and only the nets that change
# are routed again.
set ::clock_tree_built 1
load_stage 9_route $route_dir $corners
add_test_mode
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The extracted parasitics are read back from a SPEF, which annotates every
# corner. Extraction alone leaves the fast corner on estimates.
extract_parasitics -ext_model_file $rcx_rules
write_spef $route_dir/10_hold_eco.before.spef
read_spef $route_dir/10_hold_eco.before.spef
report_hold before_eco

# ENDPOINTS
# Only endpoints with setup to spare take delay cells.
set targets {}
set seen {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                -slack_max $hold_eco_margin_ps -sort_by_slack] {
  set pin [get_property $path endpoint]
  if {[dict exists $seen [get_full_name $pin]]} {
    continue
  }
  dict set seen [get_full_name $pin] 1
  set setup [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
  if {$setup eq "" || [get_property $setup slack] < $hold_eco_setup_ps} {
    puts [format "HOLD ECO %s left: %.1f ps hold, too little setup" [get_full_name $pin] [get_property $path slack]]
    continue
  }
  lappend targets [list [get_full_name $pin] [get_property $path slack]]
}
puts "HOLD ECO [llength $targets] endpoints below $hold_eco_margin_ps ps"

# EDITS
# Unchanged cells stay where they are while the new ones are legalized. With
# no endpoint below the margin the routed layout passes through unchanged.
# Inserting a cell unroutes the net that it splits, so the incremental route
# takes both halves.
if {[llength $targets] > 0} {
  remove_fillers
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set index 0
  foreach target $targets {
    lassign $target name slack
    set cells [expr {max(1, int(ceil(($hold_eco_margin_ps - $slack) / $hold_eco_cell_ps)))}]
    for {set i 0} {$i < $cells} {incr i} {
      insert_buffer -load_pins [get_pins $name] -buffer_cell $hold_eco_cell -buffer_name hold_eco_$index \
        -net_name hold_eco_net_$index
      incr index
    }
    puts [format "HOLD ECO %s: %.1f ps, %d delay cells" $name $slack $cells]
  }
  detailed_placement -max_displacement $dp_max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -output_drc $route_dir/10_hold_eco.drc.rpt -verbose 1
  filler_placement [fill_masters]
  global_connect
}

# STAGE CHECKS
file delete $route_dir/10_hold_eco.drc.rpt
detailed_route -check_only -output_drc $route_dir/10_hold_eco.drc.rpt
if {![file exists $route_dir/10_hold_eco.drc.rpt]} {
  fail "the router's checker wrote no report"
}
set report [open $route_dir/10_hold_eco.drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "DRC $violations router violations after the hold ECO"
if {$violations > 0} {
  fail "$violations router violations after the hold ECO"
}
set antennas [check_antennas -report_file $route_dir/10_hold_eco.antenna.rpt]
puts "ANTENNA $antennas violations"
if {$antennas > 0} {
  fail "$antennas antenna violations"
}
set wiring [check_wiring]
puts "WIRING $wiring faults"
if {$wiring > 0} {
  fail "$wiring wiring faults"
}
if {[catch {check_placement -verbose -report_file_name $route_dir/10_hold_eco.placement.rpt} message]} {
  fail "placement is not legal after the hold ECO: $message"
}
check_supply_pins

# OUTPUTS
save_stage 10_hold_eco $route_dir
write_db $route_dir/$design.final.odb
write_def $route_dir/$design.final.def
write_verilog -remove_cells [concat $tap_master [fill_masters]] $route_dir/$design.v
extract_parasitics -ext_model_file $rcx_rules
write_spef $route_dir/$design.final.spef
read_spef $route_dir/$design.final.spef
report_setup route
report_hold route
foreach target $targets {
  set name [lindex $target 0]
  set path [lindex [find_timing_paths -to [get_pins $name] -path_delay min] 0]
  puts [format "HOLD ECO %s: %.1f ps after the change" $name [get_property $path slack]]
}
set worst [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0]
if {[get_property $worst slack] < 0} {
  fail [format "hold %.1f ps at %s after the hold ECO" [get_property $worst slack] \
    [get_full_name [get_property $worst endpoint]]]
}
