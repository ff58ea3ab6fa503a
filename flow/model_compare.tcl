source [file dirname [info script]]/util.tcl

set step $::env(COMPARE_STEP)
set corner $::env(COMPARE_CORNER)
set out_dir $::env(COMPARE_OUT)

proc need_file {path} {
  if {![file exists $path]} {
    fail "no file $path"
  }
}

# Warnings of a read are fatal, except the ones that every read prints.
proc read_quietly {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    fail "[lindex $command 0] failed: $message"
  }
  set warnings [regexp -all -line -inline {^.*(WARNING|Warning|not found|matches nothing).*$} $text]
  if {[llength $warnings] > 0} {
    fail "[lindex $command 0] [lindex $command end]: [lindex $warnings 0]"
  }
}

# One line a port bit: name, direction, clock or data, setup and hold
# slack, late and early arrival.
proc write_port_slacks {file} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set channel [open $file w]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set kind [expr {$name in $clock_ports ? "clock" : "data"}]
    puts $channel [format "%s %s %s %s %s %s %s" $name [get_property $port direction] $kind \
      [get_property $port slack_max] [get_property $port slack_min] \
      [get_property $port arrival_max] [get_property $port arrival_min]]
  }
  close $channel
  puts "COMPARE wrote [file tail $file]"
}

need_file $out_dir
switch $step {
  constraints {
    # The block's constraints with the clock tree taken as not built, so
    # that every port budget counts from the clock port and not from a
    # register near the mean arrival.
    need_file $netlist
    need_file $sdc_file
    read_libraries [list $corner]
    read_verilog $netlist
    link_design $design
    set ::clock_tree_built 0
    read_constraints
    set_propagated_clock [all_clocks]
    write_sdc -digits 6 $out_dir/block.sdc
  }
  flat {
    set spef $::env(COMPARE_SPEF)
    need_file $netlist
    need_file $spef
    need_file $out_dir/ports.sdc
    need_file $out_dir/derates.sdc
    read_libraries [list $corner]
    read_verilog $netlist
    link_design $design
    read_quietly [list read_spef $spef]

    # Every driver with a load must be annotated, or the SPEF is not that
    # of this netlist. Unused outputs (CON of the adders, SRAM read bits)
    # have no wire and stay out of the file.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
      fail "the parasitic annotation report cannot be read"
    }
    set loaded 0
    foreach line [split $annotation \n] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        set pin [get_ports -quiet $name]
      }
      if {[llength $pin] == 0} {
        fail "unannotated driver $name is not in $netlist"
      }
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        puts "unannotated driver with a load: $name"
        incr loaded
      }
    }
    puts "COMPARE parasitics: $unannotated unannotated drivers, $loaded of them with a load, $partial partial"
    if {$loaded > 0 || $partial > 0} {
      fail "$spef does not cover every loaded net of $netlist"
    }

    read_quietly [list read_sdc $out_dir/ports.sdc]
    write_port_slacks $out_dir/flat_off.slacks
    read_quietly [list read_sdc $out_dir/derates.sdc]
    write_port_slacks $out_dir/flat_on.slacks
  }
  model {
    set liberty $::env(COMPARE_LIB)
    set lef $::env(COMPARE_LEF)
    need_file $liberty
    need_file $lef
    need_file $out_dir/model_top.v
    need_file $out_dir/ports.sdc
    read_lef $tech_lef
    read_lef $lef
    read_quietly [list read_liberty $liberty]
    read_verilog $out_dir/model_top.v
    link_design ${design}_model
    read_quietly [list read_sdc $out_dir/ports.sdc]
    write_port_slacks $out_dir/model.slacks
  }
  default {
    fail "unknown step $step"
  }
}
puts "COMPARE $step done"
