source [file dirname [info script]]/util.tcl

set eco_dir $::env(ECO_DIR)
set eco_clock l2_clk
set eco_patch $::env(ECO_PATCH)
set start_chains $::env(ECO_START_CHAINS)
set ::clock_tree_built 1
load_stage $design.final $route_dir $corners
add_test_mode
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_spef $route_dir/$design.final.spef

# START STATE
set fill_set [fill_masters]
set start_cells {}
set start_fill {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set record [list $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {$master in $fill_set} {
    dict set start_fill [$inst getName] $record
  } else {
    dict set start_cells [$inst getName] $record
  }
}
puts "ECO start: [dict size $start_cells] cells, [dict size $start_fill] fill"

# Fill is taken out and put back where the new cells leave it room.
foreach name [dict keys $start_fill] {
  odb::dbInst_destroy [$block findInst $name]
}
global_route -start_incremental

# PATCH
proc eco_new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    fail "net $name already exists"
  }
  set net [odb::dbNet_create $block $name]
  lappend ::eco_touched $net
  return $net
}

# The hooks are held do-not-touch through revision A's repair, and again
# once the patch is in.
proc eco_routed_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name in the routed database"
  }
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend ::eco_hooks $net
  }
  lappend ::eco_touched $net
  return $net
}

proc eco_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no port net $name"
  }
  lappend ::eco_touched [$bterm getNet]
  return [$bterm getNet]
}

proc eco_pin_net {instance pin} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL"} {
    fail "no instance $instance in the routed database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "$instance/$pin has no net"
  }
  lappend ::eco_touched [$iterm getNet]
  return [$iterm getNet]
}

proc eco_new_cell {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lappend ::eco_new_cells $inst
  return $inst
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# Every load of the old net moves to the new one, except the new cells,
# which read the old net.
proc eco_rewire {old_name new_net} {
  set old_net [eco_routed_net $old_name]
  set moved 0
  foreach iterm [$old_net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] in $::eco_new_cells} {
      continue
    }
    $iterm disconnect
    $iterm connect $new_net
    incr moved
  }
  if {$moved == 0} {
    fail "$old_name has no load to move"
  }
}

set eco_touched {}
set eco_hooks {}
source $eco_patch
foreach net [lsort -unique $eco_hooks] {
  $net setDoNotTouch 1
}
if {[llength $eco_new_cells] == 0} {
  fail "the patch adds no cell"
}

# SCAN FLOPS
# The new registers become scan flops as in the scan stage: the DFFHQN
# and its SDFH both drive the stored complement on QN.
set scan_enable [[$block findBTerm scan_en] getNet]
set new_flops {}
foreach inst $eco_new_flops {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_([A-Z]+)$} $master_name -> base vt] || ![dict exists $scan_flops $base]
      || [dict get $scan_data_out $base] ne "QN"} {
    fail "new register [$inst getName] is a $master_name, which has no scan twin with QN"
  }
  set scan_master [$db findMaster [dict get $scan_flops $base]_ASAP7_75t_$vt]
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set index [lsearch -exact $eco_new_cells $inst]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  set eco_new_cells [lreplace $eco_new_cells $index $index $inst]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  lappend new_flops $inst
}
puts "ECO [llength $eco_new_cells] new cells, [llength $new_flops] of them flops"

# PLACEMENT
# Each new cell starts at the mean of the placed cells that it connects
# to. Cells that connect only to new cells take their place from those in
# the following passes.
proc connected_location {inst placed} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getName] eq "scan_en"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [dict exists $placed $other_inst]} {
        lassign [dict get $placed $other_inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set placed {}
foreach inst [$block getInsts] {
  if {$inst ni $eco_new_cells && ![[$inst getMaster] isBlock]} {
    dict set placed $inst [$inst getLocation]
  }
}
set unplaced $eco_new_cells
for {set pass 0} {$pass < 8 && [llength $unplaced] > 0} {incr pass} {
  set waiting {}
  set found {}
  foreach inst $unplaced {
    set location [connected_location $inst $placed]
    if {$location eq {}} {
      lappend waiting $inst
    } else {
      dict set found $inst $location
    }
  }
  dict for {inst location} $found {
    dict set placed $inst $location
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced] > 0} {
  fail "[llength $unplaced] new cells connect to no placed cell"
}

# Only the new cells move in legalization.
set held {}
foreach inst [$block getInsts] {
  if {$inst ni $eco_new_cells && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement -max_displacement $dp_max_displacement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# CLOCK LEAVES
# Each new flop joins the leaf net of the nearest flop that the plain
# l2_clk tree drives, so the tree keeps its buffers and only that net
# gains a sink.
proc clock_leaf_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match {*BUF*} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set leaf_flops {}
set leaf_root {}
foreach inst [$block getInsts] {
  if {$inst in $eco_new_cells || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $leaf_root $net]} {
    dict set leaf_root $net [clock_leaf_root $net]
  }
  if {[dict get $leaf_root $net] eq $eco_clock} {
    lappend leaf_flops [list $inst {*}[$inst getLocation]]
  }
}
if {[llength $leaf_flops] == 0} {
  fail "no flop on a plain $eco_clock leaf"
}
foreach inst $new_flops {
  lassign [$inst getLocation] x y
  set best ""
  foreach entry $leaf_flops {
    lassign $entry other other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $other]
    }
  }
  set leaf [[[lindex $best 1] findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  lappend eco_touched $leaf
  puts [format "CLOCK %s on %s, %.1f um from %s" [$inst getName] [$leaf getName] \
    [expr {[lindex $best 0] / double($dbu)}] [[lindex $best 1] getName]]
}

# SCAN CHAIN
# The new flops go into the l2_clk chain that passes nearest to them,
# after its nearest flop, in the order of a nearest-neighbour walk.
set chains {}
set chain_header {}
set channel [open $start_chains]
foreach line [split [read $channel] \n] {
  if {[string match "#*" $line]} {
    lappend chain_header $line
  } elseif {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)} $line -> index root length scan_in scan_out]} {
    lappend chains [list $index $root $scan_in $scan_out {}]
  } elseif {[string trim $line] ne ""} {
    set last [lindex $chains end]
    lset last 4 [concat [lindex $last 4] [list [string trim $line]]]
    lset chains end $last
  }
}
close $channel

lassign [[lindex $new_flops 0] getLocation] first_x first_y
set best ""
foreach chain $chains {
  lassign $chain index root scan_in scan_out flops
  if {$root ne $eco_clock} {
    continue
  }
  foreach name $flops {
    lassign [[$block findInst $name] getLocation] x y
    set distance [expr {abs($x - $first_x) + abs($y - $first_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $index $name]
    }
  }
}
if {$best eq ""} {
  fail "no $eco_clock chain"
}
lassign $best - chain_index after_name

set order {}
set remaining $new_flops
set here [[$block findInst $after_name] getLocation]
while {[llength $remaining] > 0} {
  set nearest ""
  foreach inst $remaining {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $inst]
    }
  }
  set inst [lindex $nearest 1]
  lappend order $inst
  set remaining [lsearch -all -inline -not -exact $remaining $inst]
  set here [$inst getLocation]
}

set chain [lindex $chains $chain_index]
lassign $chain index root scan_in scan_out flops
set position [lsearch -exact $flops $after_name]
set after [$block findInst $after_name]
set net [[$after findITerm QN] getNet]
lappend eco_touched $net
foreach inst $order {
  [$inst findITerm SI] connect $net
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [eco_new_net "[$inst getName]_scan"]
    [$inst findITerm QN] connect $net
  }
}
if {$position == [llength $flops] - 1} {
  set port [$block findBTerm $scan_out]
  lappend eco_touched [$port getNet]
  $port disconnect
  $port connect $net
} else {
  set next [$block findInst [lindex $flops [expr {$position + 1}]]]
  set scan_pin [$next findITerm SI]
  $scan_pin disconnect
  $scan_pin connect $net
}
set names {}
foreach inst $order {
  lappend names [$inst getName]
}
set flops [linsert $flops [expr {$position + 1}] {*}$names]
lset chains $chain_index [list $index $root $scan_in $scan_out $flops]
puts "SCAN [llength $order] flops into chain $chain_index after $after_name, now [llength $flops] long"

set channel [open $eco_dir/$design.scan_chains w]
puts $channel [join $chain_header \n]
foreach chain $chains {
  lassign $chain index root scan_in scan_out flops
  puts $channel "chain $index $root [llength $flops] $scan_in $scan_out"
  foreach name $flops {
    puts $channel "  $name"
  }
}
close $channel

# REPAIR
# Existing cells and the nets that the patch left alone are held, so
# repair can only size the new cells and buffer the nets that they drive
# or read. Hold misses on untouched paths are revision A's and stay as
# they are. The routed cells keep their parasitics from the extraction.
global_connect
foreach inst $eco_new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend eco_touched [$iterm getNet]
    }
  }
}
set eco_touched [lsort -unique $eco_touched]
set untouched {}
foreach inst [$block getInsts] {
  if {$inst ni $eco_new_cells && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend untouched $inst
  }
}
set touched_set {}
foreach net $eco_touched {
  dict set touched_set $net 1
}
set untouched_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched_set $net] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    lappend untouched_nets $net
  }
}
set before_repair [llength [$block getInsts]]
global_route -end_incremental
estimate_parasitics -global_routing
read_spef $route_dir/$design.final.spef
report_setup eco_placed
report_hold eco_placed
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $eco_dir/10_eco.placed_setup.rpt
global_route -start_incremental
repair_design

# Repair aims above zero to keep some of revision A's margin on the paths
# through the new gates.
set eco_setup_margin 40
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use $hold_buffers
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && $inst ni $eco_new_cells} {
    lappend repair_cells $inst
    lappend eco_new_cells $inst
  }
}
puts "ECO repair added [llength $repair_cells] cells"
report_setup eco_repaired
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $eco_dir/10_eco.repaired_setup.rpt

set held {}
foreach inst [$block getInsts] {
  if {$inst ni $eco_new_cells && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement -max_displacement $dp_max_displacement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $untouched {
  $inst setDoNotTouch 0
}
foreach net $untouched_nets {
  $net setDoNotTouch 0
}

# FILL
# Fill comes back under its own name wherever no new cell overlaps it, and
# the gaps around the new cells get new fill.
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set new_boxes {}
foreach inst $eco_new_cells {
  lappend new_boxes [box_of $inst]
}
set restored 0
set dropped 0
dict for {name record} $start_fill {
  lassign $record master_name x y orient
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set clear 1
  foreach box $new_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x < $bx1 && $bx0 < $x_max && $y < $by1 && $by0 < $y_max} {
      set clear 0
      break
    }
  }
  if {!$clear} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
filler_placement $fill_set
global_connect
puts "FILL $restored restored, $dropped given up to new cells"
if {[catch {check_placement -verbose -report_file_name $eco_dir/10_eco.placement.rpt} message]} {
  fail "placement is not legal after the ECO: $message"
}

# TOUCHED NETS
# Nets whose pins changed lose their wires and are routed again.
foreach inst $eco_new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend eco_touched $net
    }
  }
}
set rerouted 0
foreach net [lsort -unique $eco_touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO [llength [lsort -unique $eco_touched]] nets touched, $rerouted of them had wires"
# The markers of the route before repair would be written out again.
set congestion $eco_dir/10_eco.congestion.rpt
file delete $congestion
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
global_route -end_incremental -congestion_report_file $congestion
check_overflow $congestion eco

# DETAILED ROUTE
detailed_route -output_drc $eco_dir/10_eco.drc.rpt -verbose 1
file delete $eco_dir/10_eco.drc.rpt
detailed_route -check_only -output_drc $eco_dir/10_eco.drc.rpt
if {![file exists $eco_dir/10_eco.drc.rpt]} {
  fail "the router's checker wrote no report"
}
set report [open $eco_dir/10_eco.drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "DRC $violations router violations"
if {$violations > 0} {
  fail "$violations router violations remain"
}
set antennas [check_antennas -report_file $eco_dir/10_eco.antenna.rpt]
puts "ANTENNA $antennas violations"
if {$antennas > 0} {
  fail "$antennas antenna violations"
}
set wiring [check_wiring]
puts "WIRING $wiring faults"
if {$wiring > 0} {
  fail "$wiring wiring faults"
}

# COUNTS
set added 0
set moved 0
set removed 0
set seen {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_set} {
    continue
  }
  set name [$inst getName]
  dict set seen $name 1
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] - x y orient
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} {
    incr moved
    puts "ECO moved $name"
  }
}
foreach name [dict keys $start_cells] {
  if {![dict exists $seen $name]} {
    incr removed
    puts "ECO removed $name"
  }
}
puts "ECO $added cells added, $moved moved, $removed removed (fill aside)"

# STAGE CHECKS
global_connect
check_macros
check_supply_pins
check_constraints
set slvt [vt_share]
if {$slvt > $slvt_share_max} {
  fail [format "SLVT share %.1f%% is over %.0f%%" [expr {100 * $slvt}] [expr {100 * $slvt_share_max}]]
}

# OUTPUTS
save_stage 10_eco $eco_dir
write_db $eco_dir/$design.final.odb
write_def $eco_dir/$design.final.def
write_verilog -remove_cells [concat $tap_master [fill_masters]] $eco_dir/$design.v

# ROUTED TIMING
extract_parasitics -ext_model_file $rcx_rules
write_spef $eco_dir/$design.final.spef
read_spef $eco_dir/$design.final.spef
report_setup eco_route
report_hold eco_route
report_clock_arrivals eco_route
