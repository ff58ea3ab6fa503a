source [file dirname [info script]]/util.tcl

load_stage 2_pdn
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  fail "no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# FLOP SWAP
# In the kit's Liberty DFFHQN and SDFH both hold the complement of their
# data and drive it on QN, so a DFFHQN becomes the SDFH of the same drive
# and threshold pin for pin. DFFHQx4 holds and drives its data true, so
# its SDFH takes the data through an inverter and keeps the same state.
proc split_master {name} {
  if {![regexp {^(.+)_ASAP7_75t_([A-Z]+)$} $name -> base vt]} {
    return {}
  }
  return [list $base $vt]
}

set swapped 0
set inverted 0
set kept {}
set unscannable {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  lassign [split_master $master_name] base vt
  set sequential 0
  foreach pattern $sequential_patterns {
    if {[string match $pattern $base]} {
      set sequential 1
    }
  }
  if {!$sequential || [string match SDF* $base]} {
    continue
  }
  set name [$inst getName]

  # Only the reset synchronizers keep their asynchronous flops.
  set asynchronous 0
  foreach pattern $reset_sync_flops {
    if {[string match $pattern $base]} {
      set asynchronous 1
    }
  }
  if {$asynchronous} {
    set synchronizer 0
    foreach pattern $reset_sync_names {
      if {[string match $pattern $name]} {
        set synchronizer 1
      }
    }
    if {$synchronizer} {
      lappend kept $name
    } else {
      lappend unscannable "$name ($master_name)"
    }
    continue
  }
  if {![dict exists $scan_flops $base]} {
    lappend unscannable "$name ($master_name)"
    continue
  }

  set scan_master [$db findMaster [dict get $scan_flops $base]_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    fail "no scan flop [dict get $scan_flops $base] in threshold $vt"
  }
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output_pin [dict get $scan_data_out $base]
  set output [[$inst findITerm $output_pin] getNet]
  $inst rename ${name}__swapped
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  if {$output_pin eq "Q" && $data ne "NULL"} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_data_inv]
    [$inverter findITerm A] connect $data
    set data [odb::dbNet_create $block ${name}_data_n]
    [$inverter findITerm Y] connect $data
    incr inverted
  }
  foreach {pin net} [list D $data CLK $clock QN $output SE $scan_enable] {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr swapped
}
global_connect
check_supply_pins

if {[llength $unscannable] > 0} {
  puts [join $unscannable \n]
  fail "[llength $unscannable] flops have no scan equivalent"
}
puts "SCAN $swapped flops swapped, $inverted through a data inverter, [llength $kept] kept: [join $kept {, }]"

# CLOCK GATE TEST ENABLE
set gates 0
set rewired 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr rewired
  }
}
puts "SCAN $gates clock gates, $rewired test enables moved to scan_en"

# SPARE CELLS
if {[info exists spare_mix]} {
  source [file dirname [info script]]/spares.tcl
}

save_stage 3_scan_swap
