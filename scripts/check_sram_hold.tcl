source [file dirname [file normalize [info script]]]/check_layout.tcl

set database $::env(CHECK_DB)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set input_buses {wen_in waddr_in wdata_in wmask_in ren_in raddr_in}

proc verdict {ok figure} {
  puts "CHECK sram_hold [expr {$ok ? "PASS" : "FAIL"}] $figure"
  exit [expr {$ok ? 0 : 1}]
}

proc fail {message} {
  verdict 0 "cannot run: $message"
}

# DATABASE
set block [read_checked_layout $database $corners]
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARASITICS
set parasitics [read_check_parasitics $block $spef]

# SRAM PINS
set srams [get_cells -filter "ref_name =~ fakeregfile_*"]
if {[llength $srams] != 8} {
  fail "[llength $srams] SRAMs found, 8 expected"
}
set data_pins {}
set clock_pins {}
foreach sram $srams {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    set bus [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] ""]
    if {$bus in $input_buses} {
      lappend data_pins $pin
    } elseif {$bus in $sram_clock_pins} {
      lappend clock_pins $pin
    }
  }
}
if {[llength $clock_pins] != 2 * [llength $srams]} {
  fail "[llength $clock_pins] SRAM clock pins found"
}

# HOLD AT FF
# Sign-off judges hold at every endpoint, so this figure is kept for the
# run record only.
set paths [find_timing_paths -to $data_pins -path_delay min -scenes FF \
  -group_path_count [expr {2 * [llength $data_pins]}] -endpoint_path_count 1 -sort_by_slack]
set negative 0
foreach path $paths {
  if {[get_property $path slack] < 0} {
    incr negative
  }
}
if {[llength $paths] == 0} {
  fail "no hold check on any SRAM input"
}
# UNTIMED INPUTS
# An input without a hold check must be a constant: a tie cell, straight or
# through the buffers that repair puts on a tie net. Any other untimed input
# has lost its check to a constraint.
set timed_pins {}
foreach path $paths {
  dict set timed_pins [get_full_name [get_property $path endpoint]] 1
}
set tied 0
set tied_buses {}
set untimed_logic {}
foreach pin $data_pins {
  set name [get_full_name $pin]
  if {[dict exists $timed_pins $name]} {
    continue
  }
  set source [constant_driver $pin]
  if {$source eq ""} {
    lappend untimed_logic $name
  } else {
    incr tied
    set bus "[get_full_name [get_cells -of_objects $pin]]/[regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {}]"
    dict incr tied_buses "$bus $source"
  }
}
foreach {bus count} $tied_buses {
  puts "SRAM untimed and tied: $bus, $count pins"
}
if {[llength $untimed_logic] != 0} {
  verdict 0 [format "%d SRAM inputs driven by logic have no hold check (first %s)" \
    [llength $untimed_logic] [lindex $untimed_logic 0]]
}

set worst [lindex $paths 0]
set hold_record [format "hold at FF %+.1f ps worst (%s), %d of %d timed inputs negative, %d untimed inputs all tied" \
  [get_property $worst slack] [get_full_name [get_property $worst endpoint]] $negative [llength $paths] $tied]
puts "SRAM $hold_record"

# CLOCK ADVANCE
if {!$::clock_tree_built} {
  fail "no clock tree in $database; $hold_record"
}

proc rise_arrival {pin scene clock} {
  sta::with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# A gated build drives each SRAM clock pin from a gate, whose arrival the
# timer carries through to the pin.
set drivers {}
foreach pin $clock_pins {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  dict incr drivers [expr {[llength $driver] == 1 ? [get_property [get_cells -of_objects $driver] ref_name] : "no driver"}]
}
puts "SRAM clock pins driven by [join [lmap {master count} $drivers {string cat "$count $master"}] {, }]"

set registers {}
foreach pin [all_registers -clock $sram_clock -rise_clock $sram_clock -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ni $sram_masters} {
    lappend registers $pin
  }
}
foreach scene $corners {
  set sum 0.0
  foreach pin $registers {
    set arrival [rise_arrival $pin $scene $sram_clock]
    if {$arrival eq ""} {
      fail "[get_full_name $pin] has no $sram_clock arrival at $scene"
    }
    set sum [expr {$sum + $arrival}]
  }
  set count [llength $registers]
  if {$count == 0} {
    fail "no register on $sram_clock"
  }
  set mean [expr {$sum / $count}]
  set least 1e9
  set most -1e9
  foreach pin $clock_pins {
    set arrival [rise_arrival $pin $scene $sram_clock]
    if {$arrival eq ""} {
      fail "[get_full_name $pin] has no $sram_clock arrival at $scene"
    }
    set advance [expr {$mean - $arrival}]
    if {$advance < $least} {
      set least $advance
      set least_pin [get_full_name $pin]
    }
    set most [expr {max($most, $advance)}]
  }
  set advance_least($scene) $least
  puts [format "SRAM %s: register mean %.1f ps over %d flops, SRAM clock pins %.1f to %.1f ps ahead (least at %s)" \
    $scene $mean $count $least $most $least_pin]
}

# SLEW AT THE SRAM CLOCK PINS
# The timer holds only output pins to a library's default_max_transition,
# so each SRAM clock pin is judged here against the limit of its macro's
# Liberty file: the pin's own max_transition, else the library default.
proc liberty_max_transition {file pin_name} {
  set stream [open $file]
  set text [regsub -all {/\*.*?\*/} [read $stream] ""]
  close $stream
  if {![regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit]} {
    fail "no time_unit of 1ps or 1ns in $file"
  }
  set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
  if {[regexp -indices "pin\\s*\\(\\s*\"?$pin_name\"?\\s*\\)\\s*\\\{" $text found]} {
    set depth 0
    for {set end [lindex $found 1]} {$end < [string length $text]} {incr end} {
      switch -- [string index $text $end] {
        "\{" { incr depth }
        "\}" { if {[incr depth -1] == 0} { break } }
      }
    }
    if {[regexp {(?:^|[^_a-z])max_transition\s*:\s*([0-9.eE+-]+)} \
        [string range $text [lindex $found 1] $end] -> limit]} {
      return [expr {$limit * $scale}]
    }
  } else {
    fail "no pin $pin_name in $file"
  }
  if {[regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $text -> limit]} {
    return [expr {$limit * $scale}]
  }
  fail "no max_transition for $pin_name in $file"
}

proc worst_slew {pin scene} {
  sta::with_output_to_variable text [list report_slews -scenes $scene -digits 3 $pin]
  if {[regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    return [expr {max($rise, $fall)}]
  }
  return ""
}

set slew_ok 1
set slew_excess -1e9
foreach pin $clock_pins {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set pin_name [get_property $pin lib_pin_name]
  if {![info exists slew_limit($master/$pin_name)]} {
    set slew_limit($master/$pin_name) \
      [liberty_max_transition $platform_dir/lib/NLDM/$master.lib $pin_name]
  }
  set limit $slew_limit($master/$pin_name)
  foreach scene $corners {
    set slew [worst_slew $pin $scene]
    if {$slew eq ""} {
      fail "[get_full_name $pin] has no slew at $scene"
    }
    if {$slew > $limit} {
      set slew_ok 0
      puts [format "SRAM clock pin %s: slew %.1f ps at %s, over its limit of %g ps" \
        [get_full_name $pin] $slew $scene $limit]
    }
    if {$slew - $limit > $slew_excess} {
      set slew_excess [expr {$slew - $limit}]
      set slew_record [format "%.1f ps at %s (%s, limit %g ps)" $slew $scene [get_full_name $pin] $limit]
    }
  }
}
puts "SRAM clock pin slew nearest its limit: $slew_record"

# VERDICT
set failed {}
if {$advance_least(FF) < $sram_advance_min} {
  lappend failed "SRAM clock advance"
}
if {!$slew_ok} {
  lappend failed "SRAM clock slew"
}
set figure [format "SRAM clock pins at least %.1f ps ahead of the register mean at FF (limit %d ps), %.1f ps at SS; %s; %s; slew at SRAM clock pins at most %s" \
  $advance_least(FF) $sram_advance_min $advance_least(SS) $hold_record $parasitics $slew_record]
if {[llength $failed] > 0} {
  append figure "; failed: [join $failed {, }]"
}
verdict [expr {[llength $failed] == 0}] $figure
