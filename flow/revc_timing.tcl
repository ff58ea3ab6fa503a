source [file dirname [info script]]/util.tcl

# CHANGED PATH
# Setup at SS and hold at FF through the compare pins that revision C moves,
# on the base (before) or on revision C (after), with extracted parasitics.
set ::clock_tree_built 1
read_libraries $corners
set_mode $operating_mode
read_db $::env(TIMING_DB)
read_constraints
read_spef $::env(TIMING_SPEF)
source $::env(ECO_DIR)/eco_pins.tcl
set tag $::env(TIMING_TAG)
set negative 0

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}
set pins [get_pins [lmap pin $eco_compare_pins {escaped $pin}]]
if {[llength $pins] != [llength $eco_compare_pins]} {
  fail "[llength $pins] of [llength $eco_compare_pins] compare pins found"
}
foreach {corner kind} {SS max FF min} {
  set path [lindex [find_timing_paths -through $pins -path_delay $kind -corner $corner -sort_by_slack] 0]
  if {$path eq ""} {
    fail "no $kind path through the compare pins at $corner"
  }
  puts [format "TIMING %s %s %s: %.1f ps from %s to %s" $tag $corner \
    [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {[get_property $path slack] < 0} {
    set negative 1
  }
  report_checks -through $pins -path_delay $kind -corner $corner -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::env(ECO_DIR)/timing_${tag}_$corner.rpt
}

# CONFIGURATION FLOP
if {$tag eq "after"} {
  set flop_pins [get_pins [escaped $eco_flop]/D]
  foreach {corner kind} {SS max FF min} {
    set path [lindex [find_timing_paths -to $flop_pins -path_delay $kind -corner $corner] 0]
    puts [format "TIMING %s %s %s into the granule flop: %.1f ps from %s" $tag $corner \
      [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]]]
    if {[get_property $path slack] < 0} {
      set negative 1
    }
  }
  set path [lindex [find_timing_paths -from [get_pins [escaped $eco_flop]/CLK] -path_delay max -corner SS] 0]
  puts [format "TIMING %s SS setup from the granule flop: %.1f ps to %s" $tag [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

# The path from the back-invalidate register alone, before and after.
set register_pin [get_pins {u_status_input.inv_addr\[0\]$_DFF_P_/CLK}]
set path [lindex [find_timing_paths -from $register_pin -through $pins -path_delay max -corner SS] 0]
puts [format "TIMING %s SS setup from the back-invalidate register: %.1f ps to %s" $tag \
  [get_property $path slack] [get_full_name [get_property $path endpoint]]]
if {$negative} {
  fail "a changed path misses at SS or FF"
}
