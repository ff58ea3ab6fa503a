source [file dirname [file normalize [info script]]]/../flow/util.tcl

read_libraries
if {[file extension $::env(CHECK_DB)] eq ".def"} {
  read_def $::env(CHECK_DB)
} else {
  read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
set fault [expr {[info exists ::env(FAULT)] && $::env(FAULT) ne "" ? $::env(FAULT) : "sram_pins"}]

# REGISTER LEAF
set leaf ""
foreach inst [$block getInsts] {
  if {[string match u_arbiter.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set leaf [[$inst findITerm CLK] getNet]
    break
  }
}
if {$leaf eq ""} {
  puts "FAULT-FAIL: no arbiter register found"
  exit 1
}
$leaf setDoNotTouch 0

# SRAM CLOCK GATE
# The gate named by FAULT_GATE, for the faults of a gated build.
proc sram_gate {default_name} {
  set name [expr {[info exists ::env(FAULT_GATE)] && $::env(FAULT_GATE) ne "" ? $::env(FAULT_GATE) : $default_name}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $name && [string match ICGx5* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 0
      return $inst
    }
  }
  puts "FAULT-FAIL: no SRAM clock gate $name"
  exit 1
}

switch $fault {
  sram_pins {
    # Every SRAM clock pin moves onto the leaf net of an ordinary register, so
    # its advance over the register mean is lost.
    set moved 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] in $sram_masters} {
        foreach pin_name $sram_clock_pins {
          set iterm [$inst findITerm $pin_name]
          [$iterm getNet] setDoNotTouch 0
          $iterm disconnect
          $iterm connect $leaf
          incr moved
        }
      }
    }
    puts "FAULT $moved SRAM clock pins moved to [$leaf getName]"
  }
  gate_late {
    # One gate takes its clock from the register leaf, so the SRAM pin behind
    # it comes a gate delay after the registers.
    set gate [sram_gate u_store_queue.u_attributes.u_write_gate.u_icg]
    set clock_pin [$gate findITerm CLK]
    [$clock_pin getNet] setDoNotTouch 0
    $clock_pin disconnect
    $clock_pin connect $leaf
    puts "FAULT [$gate getName] clocked from [$leaf getName]"
  }
  gate_slew {
    # One gate drops to the weakest drive in the kit, whose edge at the SRAM
    # pin is over the macro's limit at SS. The pin comes later as well.
    set gate [sram_gate u_return_path.u_line_low.u_read_gate.u_icg]
    set weak [[ord::get_db] findMaster ICGx1_ASAP7_75t_R]
    if {![$gate swapMaster $weak]} {
      puts "FAULT-FAIL: [$gate getName] does not take [$weak getName]"
      exit 1
    }
    puts "FAULT [$gate getName] swapped to [$weak getName]"
  }
  default {
    puts "FAULT-FAIL: no fault $fault"
    exit 1
  }
}
write_db $::env(FAULT_DB)
