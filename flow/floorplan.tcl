source [file dirname [info script]]/util.tcl

read_libraries
read_verilog $netlist
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ECO HOOKS
# The revision B ECO attaches to these nets by name. Repair would
# otherwise restructure their drivers and loads and drop the names.
set hooks 0
foreach net [$block getNets] {
  if {[string match $eco_hook_nets [string map {\\ {}} [$net getName]]]} {
    $net setDoNotTouch 1
    incr hooks
  }
}
if {$hooks != $eco_hook_count} {
  fail "$hooks nets match $eco_hook_nets, $eco_hook_count expected"
}

# AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set needed_height [expr {sqrt(($cell_area + $macro_area) / $target_utilization / 2.0)}]
puts [format "AREA cells %.1f um2, macros %.1f um2, core for %.0f%%: %.1f x %.1f um" \
  $cell_area $macro_area [expr {100 * $target_utilization}] [expr {2 * $needed_height}] $needed_height]

# DIE AND ROWS
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$die_width - $core_margin}]
set core_ury [expr {$die_height - $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

set north [macros_of $north_srams]
set south [macros_of $south_srams]
if {[llength $north] != 5 || [llength $south] != 3} {
  fail "expected 5 $north_srams and 3 $south_srams, found [llength $north] and [llength $south]"
}

# Macro pins sit on M4 tracks (0.048 um) when the origin is on that pitch.
set pin_step 0.048

# Each SRAM spans one M9 strap of each net, so its M4 supply pins meet the
# mesh in the stacks under both straps.
set strap_origin [m9_first_center]
set strap_step [expr {$m9_pitch / 2.0}]
set strap_inset [expr {$m9_width / 2.0 + $sram_pin_margin}]

proc sram_x {target direction} {
  global strap_origin strap_step strap_inset
  set position [expr {($target + $strap_inset - $strap_origin) / $strap_step}]
  set index [expr {$direction > 0 ? ceil($position - 1e-6) : floor($position + 1e-6)}]
  return [expr {round(($strap_origin + $index * $strap_step - $strap_inset) * 1000) / 1000.0}]
}

set north_master [[lindex $north 0] getMaster]
set north_width [expr {double([$north_master getWidth]) / $dbu}]
set north_height [expr {double([$north_master getHeight]) / $dbu}]
set offsets {}
set base [sram_x 0.0 1]
set x $base
foreach inst $north {
  lappend offsets [expr {$x - $base}]
  set x [sram_x [expr {$x + $north_width + $sram_channel}] 1]
}
set north_span [expr {[lindex $offsets end] + $north_width}]
set x0 [sram_x [expr {($core_llx + $core_urx - $north_span) / 2.0 - $strap_step / 2.0}] 1]
set x0 [expr {$x0 - $north_row_shift * $strap_step}]
set y [snap [expr {$core_ury - $north_height}] $pin_step]
foreach inst $north offset $offsets {
  set x [expr {round(($x0 + $offset) * 1000) / 1000.0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $sram_orientation -exact
}

set south_master [[lindex $south 0] getMaster]
set south_width [expr {double([$south_master getWidth]) / $dbu}]
set south_height [expr {double([$south_master getHeight]) / $dbu}]
set x [expr {$core_urx - $sram_channel - $south_width}]
set y [expr {ceil($core_lly / $pin_step - 1e-6) * $pin_step}]
foreach inst [lreverse $south] {
  set x [sram_x $x -1]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $sram_orientation -exact
  set x [expr {$x - $sram_channel - $south_width}]
}
if {$x + $sram_channel + $south_width < $die_width / 2.0} {
  fail "south SRAM row reaches west of the die's centre"
}

# MACRO LEGALITY
foreach inst [concat $north $south] {
  $inst setPlacementStatus FIRM
}
check_macros

# CHANNEL MOUTHS
# The placer keeps out of the mouth of each channel between SRAMs, where
# the pin wiring of both macros leaves the channel.
proc channel_mouths {row below} {
  global sram_halo channel_mouth dbu
  for {set i 0} {$i < [llength $row] - 1} {incr i} {
    set left [[lindex $row $i] getBBox]
    set right [[lindex $row [expr {$i + 1}]] getBBox]
    set x1 [expr {double([$left xMax]) / $dbu + $sram_halo}]
    set x2 [expr {double([$right xMin]) / $dbu - $sram_halo}]
    if {$below} {
      set y2 [expr {double([$left yMin]) / $dbu}]
      set y1 [expr {$y2 - $channel_mouth}]
    } else {
      set y1 [expr {double([$left yMax]) / $dbu}]
      set y2 [expr {$y1 + $channel_mouth}]
    }
    create_blockage -region [list $x1 $y1 $x2 $y2] -soft
  }
}
channel_mouths $north 1
channel_mouths $south 0

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# PINS
proc bus_bits {base} {
  set bits {}
  set prefix "$base\["
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend bits [list 0 $name]
    } elseif {[string first $prefix $name] == 0} {
      set index [string range $name [string length $prefix] end-1]
      if {[string is integer -strict $index]} {
        lappend bits [list $index $name]
      }
    }
  }
  if {[llength $bits] == 0} {
    fail "no port named $base"
  }
  set names {}
  foreach bit [lsort -integer -decreasing -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

proc expand {buses} {
  set names {}
  foreach bus $buses {
    set names [concat $names [bus_bits $bus]]
  }
  return $names
}

proc track_near {layer_name axis value} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set tracks [$block findTrackGrid $layer]
  if {$axis eq "y"} {
    lassign [$tracks getGridPatternY 0] origin count step
  } else {
    lassign [$tracks getGridPatternX 0] origin count step
  }
  set index [expr {round(($value * $dbu - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($dbu)}]
}

set placed_pins {}
proc spread {ports edge from to layers} {
  global die_width die_height placed_pins
  set count [llength $ports]
  set step [expr {($to - $from) / double($count)}]
  set k 0
  foreach port $ports {
    set layer [lindex $layers [expr {$k % [llength $layers]}]]
    set along [expr {$from + ($k + 0.5) * $step}]
    switch $edge {
      west  { set location [list 0 [track_near $layer y $along]] }
      east  { set location [list $die_width [track_near $layer y $along]] }
      south { set location [list [track_near $layer x $along] 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    lappend placed_pins [list $port $edge $layer {*}$location]
    incr k
  }
}

set middle [expr {$die_height / 2.0}]
set top [expr {$die_height - $pin_edge_margin}]
set bottom $pin_edge_margin
set above [expr {$middle + $clock_pin_gap}]
set below [expr {$middle - $clock_pin_gap}]

spread [expand $west_north_buses] west $top $above $edge_pin_layers
spread [expand $west_middle_ports] west [expr {$middle + 0.5}] [expr {$middle - 0.5}] [lreverse $edge_pin_layers]
spread [expand $west_south_buses] west $below $bottom $edge_pin_layers
spread [expand $east_north_buses] east $top $above $edge_pin_layers
spread [expand $east_middle_ports] east [expr {$middle + 0.5}] [expr {$middle - 0.5}] [lreverse $edge_pin_layers]
spread [expand $east_south_buses] east $below $bottom $edge_pin_layers

# Scan pins go in pairs along the south edge, west to east, with the test
# controls in the middle, and stay out from under the south SRAMs.
set scan_in [expand scan_in]
set scan_out [expand scan_out]
set south_ports {}
set chains [llength $scan_in]
for {set i 0} {$i < $chains} {incr i} {
  if {$i == $chains / 2} {
    set south_ports [concat $south_ports [expand $south_test_ports]]
  }
  lappend south_ports scan_in\[$i\] scan_out\[$i\]
}

set free {}
set start $pin_edge_margin
foreach inst $south {
  set box [$inst getBBox]
  lappend free [list $start [expr {double([$box xMin]) / $dbu - $sram_halo}]]
  set start [expr {double([$box xMax]) / $dbu + $sram_halo}]
}
lappend free [list $start [expr {$die_width - $pin_edge_margin}]]
set free_length 0.0
foreach span $free {
  set free_length [expr {$free_length + [lindex $span 1] - [lindex $span 0]}]
}
set pitch [expr {$free_length / [llength $south_ports]}]
set span_index 0
set along [expr {[lindex $free 0 0] + $pitch / 2.0}]
foreach port $south_ports {
  while {$along > [lindex $free $span_index 1]} {
    set overshoot [expr {$along - [lindex $free $span_index 1]}]
    incr span_index
    set along [expr {[lindex $free $span_index 0] + $overshoot}]
  }
  set x [track_near $south_pin_layer x $along]
  place_pin -pin_name $port -layer $south_pin_layer -location [list $x 0] -force_to_die_boundary
  lappend placed_pins [list $port south $south_pin_layer $x 0]
  set along [expr {$along + $pitch}]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    fail "port [$bterm getName] has no place on the edge"
  }
}

# PIN ORDER
set pin_file [open $place_dir/$design.pins w]
puts $pin_file "# port edge layer x_um y_um"
foreach entry $placed_pins {
  lassign $entry port edge layer
  set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  puts $pin_file [format "%-22s %-5s %-2s %9.3f %9.3f" $port $edge [[$box getTechLayer] getName] $x $y]
}
close $pin_file

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

puts [format "UTILIZATION %.1f%%" [expr {100 * [utilization]}]]
save_stage 1_floorplan
