source [file dirname [file normalize [info script]]]/../flow/settings.tcl

# TARGETS
# The outline and the utilization at the floorplan are the build's own, given
# by its make rules, and revision A's where a build gives none.
proc env_or {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set want_outline [list [env_or TARGET_DIE_WIDTH 210.06] [env_or TARGET_DIE_HEIGHT 105.03]]
set want_utilization [env_or TARGET_UTILIZATION 0.48]
set utilization_tolerance 0.02
set want_aspect 2.0
set want_chains {core_clk 2 l2_clk 14}
set want_top_signal_layer M7
set want_power_layers {M8 M9}
set want_feedthrough_period 3
set min_channel 16.0
set mid_height_tolerance 2.0

set stage $::env(CHECK_STAGE)
set def_file $::env(CHECK_DEF)
set failures 0

proc check {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $def_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]

# SETTINGS
check settings_utilization [expr {$target_utilization == $want_utilization}] "target $target_utilization"
check settings_outline [expr {$die_width == [lindex $want_outline 0] && $die_height == [lindex $want_outline 1]}] \
  "die $die_width x $die_height um"
check settings_chains [expr {$scan_chains eq $want_chains}] "chains $scan_chains"
check settings_signal_layers [expr {[lindex [split $signal_layers -] 1] eq $want_top_signal_layer}] \
  "signal layers $signal_layers"
check settings_power_layers [expr {$power_layers eq $want_power_layers}] "power layers $power_layers"
check settings_feedthrough [expr {$feedthrough_layer eq "M7" && $feedthrough_period == $want_feedthrough_period}] \
  "every $feedthrough_period $feedthrough_layer track"

# OUTLINE
check outline [expr {abs($width / $height - $want_aspect) < 0.01}] \
  [format "%.2f x %.2f um, long side west to east" $width $height]
check outline_frozen [expr {abs($width - [lindex $want_outline 0]) < 0.001 &&
  abs($height - [lindex $want_outline 1]) < 0.001}] \
  [format "%.2f x %.2f um against %.2f x %.2f um" $width $height {*}$want_outline]

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$area / (double([$core dx]) * [$core dy])}]
if {$stage eq "floorplan"} {
  check utilization [expr {abs($utilization - $want_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% at the floorplan" [expr {100 * $utilization}]]
} else {
  puts [format "INFO utilization %.1f%% placed" [expr {100 * $utilization}]]
}

# MACROS
set north {}
set south {}
set grid [$tech getManufacturingGrid]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $north_srams} {
    lappend north $inst
  } elseif {$master eq $south_srams} {
    lappend south $inst
  }
}
check macro_count [expr {[llength $north] == 5 && [llength $south] == 3}] \
  "[llength $north] $north_srams, [llength $south] $south_srams"

proc by_x {insts} {
  set entries {}
  foreach inst $insts {
    lappend entries [list [[$inst getBBox] xMin] $inst]
  }
  return [lmap entry [lsort -integer -index 0 $entries] {lindex $entry 1}]
}
set north [by_x $north]
set south [by_x $south]
set macros [concat $north $south]

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  check "macro_legal $name" [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] &&
    [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax] && $x % $grid == 0 && $y % $grid == 0}] \
    "inside the die, on the [um $grid] um grid"
  check "macro_facing $name" [expr {[$inst getOrient] in {R0 MX}}] \
    "orientation [$inst getOrient], pins must face west (R0 or MX)"
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      check "macro_overlap $name" 0 "overlaps [$other getName]"
    }
  }
}

set row_low [um [[[lindex $north 0] getBBox] yMin]]
foreach inst $north {
  set box [$inst getBBox]
  check "macro_edge [$inst getName]" [expr {abs([um [$core yMax]] - [um [$box yMax]]) < 0.1 &&
    [um [$box yMin]] == $row_low}] [format "top at %.3f um, core top %.3f um" [um [$box yMax]] [um [$core yMax]]]
}
set north_center [expr {([um [[[lindex $north 0] getBBox] xMin]] + [um [[[lindex $north end] getBBox] xMax]]) / 2.0}]
check north_row_center [expr {abs($north_center - $width / 2.0) < 0.1 * $width}] \
  [format "row centred at %.1f um, die centre %.1f um" $north_center [expr {$width / 2.0}]]
foreach inst $south {
  set box [$inst getBBox]
  check "macro_edge [$inst getName]" [expr {abs([um [$box yMin]] - [um [$core yMin]]) < 0.1 &&
    [um [$box xMin]] >= $width / 2.0}] [format "bottom at %.3f um, west end at %.1f um" [um [$box yMin]] [um [$box xMin]]]
}

# Channels between SRAMs and to the core edge are wide enough for tapped rows or closed.
proc channels {row} {
  global core
  set gaps {}
  set edge [um [$core xMin]]
  foreach inst $row {
    set box [$inst getBBox]
    lappend gaps [expr {[um [$box xMin]] - $edge}]
    set edge [um [$box xMax]]
  }
  lappend gaps [expr {[um [$core xMax]] - $edge}]
  return $gaps
}
foreach row [list $north $south] name {north south} {
  set narrow {}
  foreach gap [channels $row] {
    if {$gap > 0.01 && $gap < $min_channel} {
      lappend narrow [format %.2f $gap]
    }
  }
  check "channels_$name" [expr {[llength $narrow] == 0}] \
    "[join [lmap gap [channels $row] {format %.1f $gap}] {, }] um"
}

# KEEP-OUTS
set intruders 0
set bare_rows 0
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($sram_halo * $dbu)}]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x2 && $x1 < [$row_box xMax] && [$row_box yMin] < $y2 && $y1 < [$row_box yMax]} {
      incr bare_rows
    }
  }
  if {$stage eq "placed"} {
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
        continue
      }
      set cell_box [$cell getBBox]
      if {[$cell_box xMin] < $x2 && $x1 < [$cell_box xMax] && [$cell_box yMin] < $y2 && $y1 < [$cell_box yMax]} {
        incr intruders
      }
    }
  }
}
check keepout_rows [expr {$bare_rows == 0}] "$bare_rows rows within $sram_halo um of an SRAM"
if {$stage eq "placed"} {
  check keepout_cells [expr {$intruders == 0}] "$intruders cells within $sram_halo um of an SRAM"
}

# PINS
proc pin_place {bterm} {
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  return [list [[$box getTechLayer] getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc edge_of {x y} {
  global width height
  if {$x < 0.5} { return west }
  if {$x > $width - 0.5} { return east }
  if {$y < 0.5} { return south }
  if {$y > $height - 0.5} { return north }
  return inside
}

set misplaced {}
set buses {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_place $bterm] layer x y
  set edge [edge_of $x $y]
  if {[string match core_* $name]} {
    set want [list west {M4 M6}]
  } elseif {[string match l2_* $name]} {
    set want [list east {M4 M6}]
  } else {
    set want [list south [list $south_pin_layer]]
  }
  if {$edge ne [lindex $want 0] || $layer ni [lindex $want 1]} {
    lappend misplaced "$name ($edge $layer)"
  }
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
    dict lappend buses $base [list $index [expr {$edge eq "south" ? $x : $y}]]
  }
}
check pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] {, }] : "core west, L2 east, test south"}]

set unordered {}
dict for {base bits} $buses {
  set positions [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
  set rising [lsort -real $positions]
  if {$positions ne $rising && $positions ne [lreverse $rising]} {
    lappend unordered $base
  }
}
check pin_bus_order [expr {[llength $unordered] == 0}] \
  [expr {[llength $unordered] ? [join $unordered {, }] : "[dict size $buses] buses in bit order"}]

foreach clock {core_clk core_rst_n l2_clk l2_rst_n} {
  lassign [pin_place [$block findBTerm $clock]] layer x y
  check "pin_mid_height $clock" [expr {abs($y - $height / 2.0) <= $mid_height_tolerance}] [format "y %.2f um" $y]
}

set test_x {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(scan_|test_)} [$bterm getName]]} {
    lappend test_x [lindex [pin_place $bterm] 1]
  }
}
set test_x [lsort -real $test_x]
set least_gap $width
for {set i 1} {$i < [llength $test_x]} {incr i} {
  set least_gap [expr {min($least_gap, [lindex $test_x $i] - [lindex $test_x [expr {$i - 1}]])}]
}
check pin_test_spread [expr {[llength $test_x] == 34 && $least_gap >= 1.0 &&
  [lindex $test_x end] - [lindex $test_x 0] > $width / 2.0}] \
  [format "%d pins from %.1f to %.1f um, %.2f um apart at least" [llength $test_x] [lindex $test_x 0] [lindex $test_x end] $least_gap]

# LAYERS
set top_signal [[$tech findLayer $want_top_signal_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  set level [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getRoutingLevel]
  if {[$bterm getSigType] ni {POWER GROUND} && $level > $top_signal} {
    lappend high_pins [$bterm getName]
  }
}
check layers_signal_pins [expr {[llength $high_pins] == 0}] "no signal pin above $want_top_signal_layer"

set strap_layers {}
set supply_pin_layers {}
foreach net {VDD VSS} {
  set db_net [$block findNet $net]
  foreach swire [$db_net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getWireShapeType] ne "FOLLOWPIN" && max([$sbox dx], [$sbox dy]) > $dbu} {
        dict set strap_layers [[$sbox getTechLayer] getName] 1
      }
    }
  }
  foreach bterm [$db_net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set supply_pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
check layers_supply_straps [expr {[lsort [dict keys $strap_layers]] eq $want_power_layers}] \
  "straps on [lsort [dict keys $strap_layers]]"
check layers_supply_pins [expr {[dict keys $supply_pin_layers] eq [lindex $want_power_layers end]}] \
  "supply pins on [dict keys $supply_pin_layers]"

if {$stage eq "placed"} {
  set wired {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      lappend wired [$net getName]
    }
  }
  check layers_signal_wires [expr {[llength $wired] == 0}] "[llength $wired] signal nets carry wires before routing"
}

# M7 RESERVATION
set m7 [$tech findLayer M7]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin count step
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set reserved [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set missing 0
set expected 0
for {set k $feedthrough_phase} {$k < $count} {incr k $want_feedthrough_period} {
  incr expected
  if {![dict exists $reserved [expr {$origin + $k * $step}]]} {
    incr missing
  }
}
check m7_reservation [expr {$missing == 0 && $expected >= $count / $want_feedthrough_period}] \
  "$expected of $count M7 tracks blocked over the die height, $missing missing"

# SCAN CHAINS
if {$stage eq "placed"} {
  set roots {}
  proc clock_root {net} {
    global roots
    if {[dict exists $roots $net]} {
      return [dict get $roots $net]
    }
    set root ""
    foreach bterm [$net getBTerms] {
      set root [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {$root ne "" || ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set inputs [lmap candidate [$inst getITerms] {expr {[$candidate isInputSignal] ? $candidate : [continue]}}]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set inputs [list [$inst findITerm CLK]]
      }
      if {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
        set root [clock_root [[lindex $inputs 0] getNet]]
      }
    }
    dict set roots $net $root
    return $root
  }

  # The sinks that a net reaches through buffers and inverters.
  proc reach {net} {
    set found {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            set found [concat $found [reach [$out getNet]]]
          }
        }
      }
    }
    return $found
  }

  set chained {}
  set domain_count {}
  set chain_length {}
  set bad_chains {}
  for {set i 0} {$i < 16} {incr i} {
    set bterm [$block findBTerm "scan_in\[$i\]"]
    set net [$bterm getNet]
    set order {}
    set domains {}
    set ended 0
    while {$net ne "NULL" && [llength $order] <= 20000} {
      set sinks [lmap sink [reach $net] {expr {[lindex $sink 0] eq "flop" || [lindex $sink 1] eq "scan_out\[$i\]" ? $sink : [continue]}}]
      if {[llength $sinks] != 1} {
        break
      }
      lassign [lindex $sinks 0] kind object
      if {$kind eq "port"} {
        set ended 1
        break
      }
      lappend order $object
      dict set chained $object 1
      dict set domains [clock_root [[$object findITerm CLK] getNet]] 1
      set net [[$object findITerm QN] getNet]
    }
    set domains [dict keys $domains]
    set tail [expr {[llength $order] ? [[lindex $order end] getName] : ""}]
    set tail_ok 1
    foreach pattern $scan_no_tail {
      if {[string match $pattern $tail]} {
        set tail_ok 0
      }
    }
    if {!$ended || [llength $domains] != 1 || !$tail_ok} {
      lappend bad_chains "chain $i ([llength $order] flops, ended $ended, domains $domains, tail $tail)"
    } else {
      dict incr domain_count [lindex $domains 0]
    }
    lappend chain_length [llength $order]
    set traced($i) [lmap inst $order {$inst getName}]
  }
  check scan_chains [expr {[llength $bad_chains] == 0}] \
    [expr {[llength $bad_chains] ? [join $bad_chains {; }] : "16 chains from scan_in to scan_out, each in one domain, lengths $chain_length"}]
  check scan_domains [expr {$domain_count eq $want_chains}] "chains per clock: $domain_count"

  set unchained 0
  set plain {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && ![dict exists $chained $inst]} {
      incr unchained
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
      set synchronizer [string match DFFASRHQN* $master]
      set named 0
      foreach pattern $reset_sync_names {
        if {[string match $pattern [$inst getName]]} {
          set named 1
        }
      }
      if {!$synchronizer || !$named} {
        lappend plain [$inst getName]
      }
    }
  }
  check scan_coverage [expr {$unchained == 0 && [llength $plain] == 0}] \
    "$unchained scan flops off the chains, [llength $plain] flops without scan outside the reset synchronizers"

  # The chain list for the shift simulation follows the stitched netlist.
  set chain_file $::env(CHECK_CHAINS)
  set stream [open $chain_file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^chain ([0-9]+) } $line -> current]} {
      set listed($current) {}
    } elseif {[regexp {^  (\S.*)$} $line -> name]} {
      lappend listed($current) $name
    }
  }
  close $stream
  set differ {}
  for {set i 0} {$i < 16} {incr i} {
    if {![info exists listed($i)] || $listed($i) ne $traced($i)} {
      lappend differ $i
    }
  }
  check scan_chain_list [expr {[llength $differ] == 0}] \
    [expr {[llength $differ] ? "chains [join $differ {, }] differ from $chain_file" : "$chain_file matches the netlist"}]
}

if {$failures > 0} {
  puts "CHECK floorplan ($stage): $failures failed"
  exit 1
}
puts "CHECK floorplan ($stage): all passed"
