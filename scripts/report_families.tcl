source [file dirname [file normalize [info script]]]/check_layout.tcl

set database $::env(CHECK_DB)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set work_dir $::env(CHECK_WORK)
file mkdir $work_dir

# DATABASE
set block [read_checked_layout $database SS]
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set parasitics [read_check_parasitics $block $spef]
set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]
puts "FAMILY timing of $database at SS, $parasitics, $clocks"

proc pins_of {cell_pattern pin_name} {
  set pins {}
  foreach cell [get_cells $cell_pattern] {
    lappend pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == $pin_name"]
  }
  return $pins
}

proc macro_inputs {cell_pattern} {
  set pins {}
  foreach cell [get_cells $cell_pattern] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# A family with no timed path fails the report.
set missing 0
proc worst {family args} {
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "FAMILY $family: no timed path"
    incr ::missing
    return
  }
  set path [lindex $paths 0]
  puts [format "FAMILY %-22s %7.1f ps from %s to %s" $family [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks {*}$args -path_delay max -format full_clock_expanded -fields {fanout} -digits 1 \
    > $::work_dir/$family.rpt
}

# GATHER LOOP
set gather_ends [concat [pins_of u_store_queue.valid_q* D] [pins_of u_store_queue.open_q* D] \
  [pins_of u_store_queue.pending_q* D] [pins_of u_store_queue.mask_q* D] \
  [pins_of u_store_queue.g_entry*.u_entry_gate.u_icg ENA]]
worst gather_loop -to $gather_ends
worst gather_term -from [pins_of u_store_queue.age_q* CLK]

# RETURN PATH
set line_reads [get_pins u_return_path.u_line_*.u_macro/rdata_out*]
worst secded_return -through $line_reads

# SRAM INPUTS
worst store_sram_inputs -to [macro_inputs u_store_queue.*u_macro]
worst return_sram_inputs -to [macro_inputs u_return_path.*u_macro]

# SRAM CLOCK GATES
# Only the low-power build has them. Each gate's enable is checked at the
# gate's own clock pin.
set sram_gates [get_cells -quiet -filter "ref_name =~ ICGx5*" *]
proc sram_gate_enables {unit port} {
  return [pins_of [get_cells -quiet -filter "ref_name =~ ICGx5*" $unit.*.u_${port}_gate.u_icg] ENA]
}
if {[llength $sram_gates] == 0} {
  puts "FAMILY SRAM clock gates: none in this build"
} elseif {[llength $sram_gates] != 16} {
  puts "FAMILY SRAM clock gates: [llength $sram_gates] found, 16 expected"
  incr missing
} else {
  worst store_write_gate -to [sram_gate_enables u_store_queue write]
  worst store_read_gate -to [sram_gate_enables u_store_queue read]
  worst return_write_gate -to [sram_gate_enables u_return_path write]
  worst return_read_gate -to [sram_gate_enables u_return_path read]
}

# DRAIN
worst drain -through [get_pins u_store_queue.*u_macro/rdata_out*]

# PORTS
worst l2_outputs -to [get_ports l2_req_*]
worst l2_inputs -from [get_ports {l2_ret_* l2_stat_*}]
worst core_outputs -to [get_ports {core_ret_* core_req_ready}]
worst core_inputs -from [get_ports core_req_*]

# CLOCK CROSSINGS
worst core_to_l2 -from [get_clocks core_clk] -to [get_clocks l2_clk]
worst l2_to_core -from [get_clocks l2_clk] -to [get_clocks core_clk]

if {$missing > 0} {
  puts "FAMILY FAIL $missing families without a timed path"
  exit 1
}
