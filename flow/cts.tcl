source [file dirname [info script]]/util.tcl

load_stage 6_place $place_dir $corners
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_enable_loads [llength [$scan_enable getITerms]]
puts "SCAN scan_en port drives $scan_enable_loads pins"
if {$scan_enable_loads > $scan_enable_fanout_max} {
  fail "scan_en has no buffer tree: the port drives $scan_enable_loads pins"
}

# SRAM CLOCK PINS
# The builder would give the SRAMs a tree of their own, balanced apart from
# the registers, so their clock pins stay off the tree until it is built.
# In a build whose SRAM clock pins each hang behind a gate of their own
# (sram_gate_master set), the gates' clock pins are set aside instead, and
# each gate takes the place of the branch buffer beside its SRAM.
set sram_pins {}
set sram_gated [expr {[info exists sram_gate_master] && $sram_gate_master ne ""}]
set sram_of [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  foreach pin_name $sram_clock_pins {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$sram_gated} {
      set pin_iterm $iterm
      set iterm ""
      if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq $sram_gate_master} {
            set iterm [[$driver getInst] findITerm CLK]
          }
        }
      }
      if {$iterm eq "" || [llength [$net getITerms]] != 2} {
        fail "[$inst getName]/$pin_name is not driven by a $sram_gate_master of its own"
      }
      dict set sram_of $iterm [list $inst $pin_iterm]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $sram_clock} {
        fail "the gate of [$inst getName]/$pin_name is not on $sram_clock"
      }
    } elseif {$net eq "NULL" || [$net getName] ne $sram_clock} {
      fail "[$inst getName]/$pin_name is not on $sram_clock"
    }
    if {$sram_gated} {
      [$iterm getInst] setDoNotTouch 0
    }
    $iterm disconnect
    lappend sram_pins $iterm
  }
}
puts "CTS [llength $sram_pins] SRAM clock [expr {$sram_gated ? "gate pins" : "pins"}] set aside"

# The SRAM that a pin set aside belongs to, and the SRAM clock pin itself.
proc sram_inst {iterm} {
  global sram_gated sram_of
  return [expr {$sram_gated ? [lindex [dict get $sram_of $iterm] 0] : [$iterm getInst]}]
}
proc sram_pin {iterm} {
  global sram_gated sram_of
  return [expr {$sram_gated ? [lindex [dict get $sram_of $iterm] 1] : $iterm}]
}

# CLOCK TREES
# Low-threshold buffers shorten the insertion delay, and with it the OCV
# that every hold check between two branches pays.
set tree_buffers [lmap cell $cts_buffers {expr {"${cell}_ASAP7_75t_$cts_vt"}}]
clock_tree_synthesis -max_skew $cts_max_skew -apply_ndr $cts_ndr -buf_list $tree_buffers
report_cts
estimate_parasitics -placement

# SRAM CLOCK BRANCH
# The SRAMs hang ahead of the root buffer, on the port net, or behind it,
# which every register path shares, so the wire they add there shifts the
# whole tree alike. The north row is far from the root and starts at the
# port. A row buffer near each row drives a buffer beside each SRAM,
# because the two clock pins of one SRAM load 50 fF.
set root_net [[$block findBTerm $sram_clock] getNet]
set root_buffer ""
foreach iterm [$root_net getITerms] {
  set root_buffer [$iterm getInst]
}
if {[llength [$root_net getITerms]] != 1 || ![string match BUF* [[$root_buffer getMaster] getName]]} {
  fail "$sram_clock does not enter the tree through one root buffer"
}
set trunk [[$root_buffer findITerm Y] getNet]

proc add_buffer {master name x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $output
  set_dont_touch [list $name]
  return $output
}

# Placement grid, for the gates and row buffers of a gated build
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]
lassign [$first_row getOrigin] grid_x grid_y
proc on_row {y} {
  global grid_y row_height
  return [expr {$grid_y + (($y - $grid_y) / $row_height) * $row_height}]
}
proc on_site {x} {
  global grid_x site_width
  return [expr {$grid_x + (($x - $grid_x) / $site_width) * $site_width}]
}

set rows [dict create north $north_srams south $south_srams]
set index 0
dict for {row master} $rows {
  set members {}
  foreach iterm $sram_pins {
    if {[[[sram_inst $iterm] getMaster] getName] eq $master} {
      dict lappend members [sram_inst $iterm] $iterm
    }
  }
  set x_sum 0
  set y_edge ""
  set y_sum 0
  dict for {inst iterms} $members {
    set box [$inst getBBox]
    incr x_sum [[[sram_pin [lindex $iterms 0]] getBBox] xMin]
    incr y_sum [[[sram_pin [lindex $iterms 0]] getBBox] yMin]
    if {$row eq "north"} {
      set edge [expr {[$box yMin] - round(($sram_halo + 1.0) * $dbu)}]
    } else {
      set edge [expr {[$box yMax] + round(($sram_halo + 1.0) * $dbu)}]
    }
    set y_edge $edge
  }
  set x_center [expr {$x_sum / [dict size $members]}]

  # Gates load the row net more than branch buffers do, so in a gated build
  # the row buffer stands level with the clock pins, left of the gates of the
  # SRAM nearest the row's middle, and the net runs along the row's pin edge
  # instead of up the side of every SRAM.
  if {$sram_gated} {
    set middle ""
    dict for {inst iterms} $members {
      set offset [expr {abs([[[sram_pin [lindex $iterms 0]] getBBox] xMin] - $x_center)}]
      if {$middle eq "" || $offset < $middle_offset} {
        set middle $inst
        set middle_offset $offset
      }
    }
    set gate_master [[[lindex [dict get $members $middle] 0] getInst] getMaster]
    set buffer_width [[[ord::get_db] findMaster $sram_row_buffer] getWidth]
    set x_center [on_site [expr {[[$middle getBBox] xMin] - round(($sram_halo + 1.0) * $dbu) \
      - [$gate_master getWidth] - $buffer_width - $site_width}]]
    set y_edge [on_row [expr {$y_sum / [dict size $members]}]]
  }
  set source [expr {[dict get $sram_row_sources $row] eq "port" ? $root_net : $trunk}]
  set row_net [add_buffer $sram_row_buffer sram_clock_${row} $x_center $y_edge $source]

  dict for {inst iterms} $members {
    if {$sram_gated} {
      # The gates go beside their SRAM on the rows of its clock pins, one row
      # each, the lower pin's gate on the lower row, on the row buffer's net.
      set iterms [lsort -command {apply {{a b} {
        expr {[[[sram_pin $a] getBBox] yMin] - [[[sram_pin $b] getBBox] yMin]}}}} $iterms]
      set y [on_row [[[sram_pin [lindex $iterms 0]] getBBox] yMin]]
      foreach iterm $iterms {
        set gate [$iterm getInst]
        set x [on_site [expr {[[$inst getBBox] xMin] - round(($sram_halo + 1.0) * $dbu) - [[$gate getMaster] getWidth]}]]
        $gate setLocation $x $y
        set y [expr {$y + $row_height}]
        $gate setPlacementStatus PLACED
        $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
        $iterm connect $row_net
        $gate setDoNotTouch 1
      }
      continue
    }
    set box [[lindex $iterms 0] getBBox]
    set width [[[ord::get_db] findMaster $sram_clock_buffer] getWidth]
    set x [expr {[[$inst getBBox] xMin] - round(($sram_halo + 1.0) * $dbu) - $width}]
    set sram_net [add_buffer $sram_clock_buffer sram_clock_$index $x [$box yMin] $row_net]
    foreach iterm $iterms {
      $iterm connect $sram_net
    }
    incr index
  }
}
global_connect
estimate_parasitics -placement
set mean_ff [mean_arrival $sram_clock FF]
foreach iterm $sram_pins {
  set pin [sram_pin $iterm]
  set arrival [clock_arrival [sta::db_to_sta_pin $pin] FF $sram_clock]
  puts [format "CTS %s/%s on %s, %.1f ps ahead at FF" [[$pin getInst] getName] \
    [[$pin getMTerm] getName] [[$pin getNet] getName] [expr {$mean_ff - $arrival}]]
}

# CLOCKS IN PHASE
# The earlier tree gets buffers at its root until its mean arrival meets
# that of the later one at both corners, as far as one buffer allows, so
# that capture, with both clocks in phase, sees two balanced trees.
proc arrival_gaps {late early} {
  global corners
  set gaps {}
  foreach corner $corners {
    lappend gaps [expr {[mean_arrival $late $corner] - [mean_arrival $early $corner]}]
  }
  return $gaps
}

set late_clock ""
set early_clock ""
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [mean_arrival $name SS]
  if {$late_clock eq "" || $mean > $late_mean} {
    set late_clock $name
    set late_mean $mean
  }
}
foreach clock [all_clocks] {
  if {[get_name $clock] ne $late_clock} {
    set early_clock [get_name $clock]
  }
}
set gaps [arrival_gaps $late_clock $early_clock]
set count 0
while {$count < $phase_buffers_max && [tcl::mathfunc::min {*}$gaps] > 0} {
  set port_net [[$block findBTerm $early_clock] getNet]
  set buffer [insert_buffer -net [$port_net getName] -buffer_cell $phase_buffer \
    -buffer_name ${early_clock}_phase -net_name ${early_clock}_phase]
  estimate_parasitics -placement
  set after [arrival_gaps $late_clock $early_clock]

  # A buffer that leaves some corner further off than before comes out.
  set worse 0
  foreach gap $after before $gaps {
    if {abs($gap) > abs($before)} {
      set worse 1
    }
  }
  if {$worse} {
    remove_buffers [list [get_full_name $buffer]]
    estimate_parasitics -placement
    break
  }
  set gaps $after
  incr count
}
puts [format "CTS %d phase buffers on %s, %s behind %s by %s ps at %s" $count $early_clock \
  $early_clock $late_clock [join [lmap gap $gaps {format %.1f $gap}] " and "] [join $corners " and "]]

# CONSTRAINTS ON THE TREE
# Port delays count from the register nearest the mean arrival, which
# exists only now.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_setup tree
report_checks -path_delay max -group_path_count 3
report_hold tree
report_clock_arrivals tree

# TIMING REPAIR
# Hold is repaired in operation and capture together.
add_test_mode
estimate_parasitics -placement
report_hold "tree with $test_mode"
if {[vt_share] > $slvt_share_max - 0.01} {
  set_dont_use {*_ASAP7_75t_SL}
  puts "VT SLVT barred for repair"
}
repair_design_all
set_wire_rc -clock -layer $clock_wire_layer
repair_timing -setup -setup_margin $cts_setup_margin
# The kit's hold buffers are barred with the other fractional drives, and
# are freed for hold repair alone.
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use $hold_buffers
report_setup repair
report_hold repair

# DETAILED PLACEMENT
detailed_placement -max_displacement $dp_max_displacement
optimize_mirroring
if {[catch {check_placement -verbose -report_file_name $cts_dir/7_cts.placement.rpt} message]} {
  fail "placement is not legal: $message"
}

# STAGE CHECKS
global_connect
check_macros
check_supply_pins
estimate_parasitics -placement
check_constraints
report_setup cts
report_hold cts
lassign [report_clock_arrivals cts] port_worst advance_least
report_clock_skew
if {$port_worst > $port_skew_max} {
  puts [format "CLOCK a port register is %.1f ps from its clock's mean, over %.0f ps" $port_worst $port_skew_max]
}
if {$advance_least < $sram_advance_min} {
  puts [format "CLOCK an SRAM clock pin is only %.1f ps ahead at FF, under %.0f ps" $advance_least $sram_advance_min]
}
set slvt [vt_share]
if {$slvt > $slvt_share_max} {
  fail [format "SLVT share %.1f%% is over %.0f%%" [expr {100 * $slvt}] [expr {100 * $slvt_share_max}]]
}
puts [format "UTILIZATION %.1f%%" [expr {100 * [utilization]}]]
save_stage 7_cts $cts_dir
