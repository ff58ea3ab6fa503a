source [file dirname [file normalize [info script]]]/../flow/util.tcl

read_libraries
if {[file extension $::env(CHECK_DB)] eq ".def"} {
  read_def $::env(CHECK_DB)
} else {
  read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
set fault [expr {[info exists ::env(FAULT)] && $::env(FAULT) ne "" ? $::env(FAULT) : "sram_clock"}]

# A buffer NAME at (x, y) on NET, whose output net it returns
proc add_buffer {block master name x y net} {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $output
  return $output
}

switch $fault {
  sram_clock {
    # The read clock pins of the load-return SRAMs leave the tree for a
    # clock buffer each on the l2_clk port net, ahead of the whole tree, so
    # that their read address and enable are captured some 80 ps earlier. No
    # path to them runs through the gather term, so only the SRAM inputs fall
    # short. The buffers keep the SRAM pins' load, some 25 fF each, off the
    # port: on the port net itself the pins would slow the root of the whole
    # tree, and the derated clock paths would take that delay unequally into
    # the registers' branches and the other SRAMs' branches.
    # FAULT_MASTERS=fakeregfile_64x64 moves those of the store SRAMs instead,
    # whose read enable the gather term reaches, and FAULT_PINS="rclk wclk"
    # both clocks.
    set masters [expr {[info exists ::env(FAULT_MASTERS)] && $::env(FAULT_MASTERS) ne "" ?
      $::env(FAULT_MASTERS) : "fakeregfile_128x64"}]

    set pin_names [expr {[info exists ::env(FAULT_PINS)] && $::env(FAULT_PINS) ne "" ? $::env(FAULT_PINS) : "rclk"}]

    set root [[$block findBTerm $sram_clock] getNet]
    $root setDoNotTouch 0
    set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
    if {$buffer_master eq "NULL"} {
      puts "FAULT-FAIL: no clock buffer master BUFx12f_ASAP7_75t_SL"
      exit 1
    }
    set moved 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] in $masters} {
        lassign [$inst getLocation] x y
        foreach pin_name $pin_names {
          set iterm [$inst findITerm $pin_name]
          [$iterm getNet] setDoNotTouch 0
          $iterm disconnect
          $iterm connect [add_buffer $block $buffer_master fault_sram_clock_$moved $x $y $root]
          incr moved
        }
      }
    }
    if {$moved == 0} {
      puts "FAULT-FAIL: no SRAM of $masters found"
      exit 1
    }
    puts "FAULT $moved SRAM clock pins ($pin_names of $masters) moved to a [$buffer_master getName] each on the $sram_clock port net"
  }
  gate_enable {
    # A chain of hold buffers goes in front of the enable of one SRAM clock
    # gate (FAULT_GATE), beside the gate, and leaves every other path as it was.
    set gate_name [expr {[info exists ::env(FAULT_GATE)] && $::env(FAULT_GATE) ne "" ?
      $::env(FAULT_GATE) : "u_store_queue.g_data\[0\].u_data.u_write_gate.u_icg"}]
    set chain_length 12
    set chain_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
    set gate ""
    foreach inst [$block getInsts] {
      if {[string map {\\ ""} [$inst getName]] eq $gate_name && [string match ICGx5* [[$inst getMaster] getName]]} {
        set gate $inst
      }
    }
    if {$gate eq ""} {
      puts "FAULT-FAIL: no SRAM clock gate $gate_name"
      exit 1
    }
    $gate setDoNotTouch 0
    lassign [$gate getLocation] x y
    set enable [$gate findITerm ENA]
    set net [$enable getNet]
    $net setDoNotTouch 0
    $enable disconnect
    for {set index 0} {$index < $chain_length} {incr index} {
      set net [add_buffer $block $chain_master fault_enable_$index $x $y $net]
    }
    $enable connect $net
    puts "FAULT $chain_length [$chain_master getName] in front of $gate_name/ENA"
  }
  default {
    puts "FAULT-FAIL: no fault $fault"
    exit 1
  }
}
write_db $::env(FAULT_DB)
