source [file dirname [file normalize [info script]]]/../flow/util.tcl

# The read clock pins of the load-return SRAMs move onto the l2_clk port
# net, ahead of the whole tree, so that their read address and enable are
# captured some 100 ps earlier. No path to them runs through the gather
# term, so only the SRAM inputs fall short. Only the read clocks move, as
# each pin loads the port and so slows the whole tree a little.
# FAULT_MASTERS=fakeregfile_64x64 moves those of the store SRAMs instead,
# whose read enable the gather term reaches, and FAULT_PINS="rclk wclk"
# both clocks.
read_libraries
if {[file extension $::env(CHECK_DB)] eq ".def"} {
  read_def $::env(CHECK_DB)
} else {
  read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
set masters [expr {[info exists ::env(FAULT_MASTERS)] && $::env(FAULT_MASTERS) ne "" ?
  $::env(FAULT_MASTERS) : "fakeregfile_128x64"}]

set pin_names [expr {[info exists ::env(FAULT_PINS)] && $::env(FAULT_PINS) ne "" ? $::env(FAULT_PINS) : "rclk"}]

set root [[$block findBTerm $sram_clock] getNet]
$root setDoNotTouch 0
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $masters} {
    foreach pin_name $pin_names {
      set iterm [$inst findITerm $pin_name]
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $root
      incr moved
    }
  }
}
if {$moved == 0} {
  puts "FAULT-FAIL: no SRAM of $masters found"
  exit 1
}
puts "FAULT $moved SRAM clock pins ($pin_names of $masters) moved to the $sram_clock port net"
write_db $::env(FAULT_DB)
