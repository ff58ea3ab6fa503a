source [file dirname [file normalize [info script]]]/../scripts/check_layout.tcl

# The cost of one spare gate spliced into the worst loop endpoint, from each
# cluster in turn, with every net's parasitics estimated from placement
# before and after, so that only the splice differs.
set block [read_checked_layout $::env(COST_DB) SS]
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]

set endpoint_name $::env(COST_ENDPOINT)
set endpoint [get_pins $endpoint_name]
set before [get_property [lindex [find_timing_paths -to $endpoint -path_delay max] 0] slack]
set endpoint_iterm [$block findITerm [string map {\\ {}} $endpoint_name]]
set endpoint_box [[$endpoint_iterm getInst] getBBox]
set endpoint_x [expr {([$endpoint_box xMin] + [$endpoint_box xMax]) / 2.0 / $dbu}]
set endpoint_y [expr {([$endpoint_box yMin] + [$endpoint_box yMax]) / 2.0 / $dbu}]
set original [$endpoint_iterm getNet]
puts [format "COST endpoint %s at %.1f %.1f um, slack %.1f ps, net %s" $endpoint_name $endpoint_x $endpoint_y \
  $before [$original getName]]

# SPLICE
# The spare's first input takes the endpoint's net, its other inputs stay on
# the cluster's high tie (a NAND2 then inverts, a NOR2 on the low tie), and
# its output drives the endpoint alone.
foreach cell $::env(COST_CELLS) {
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    fail "no spare $cell"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set cluster [join [lrange [split $cell _] 0 2] _]
  set pass_net [$block findNet [expr {[string match *nor* $cell] ? "${cluster}_zero" : "${cluster}_one"}]]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  set first [$inst findITerm A]
  set held [$first getNet]
  set output [$inst findITerm Y]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getMTerm] ne [$first getMTerm]} {
      $iterm disconnect
      $iterm connect $pass_net
    }
  }
  $first disconnect
  $first connect $original
  set new_net [odb::dbNet_create $block cost_[string map {. _} $cell]]
  $endpoint_iterm disconnect
  $endpoint_iterm connect $new_net
  $output connect $new_net
  estimate_parasitics -placement
  set after [get_property [lindex [find_timing_paths -to $endpoint -path_delay max] 0] slack]
  puts [format "COST %s at %.1f %.1f um, %.1f um away (%.1f um Manhattan): slack %.1f ps, cost %.1f ps" \
    $cell $x $y [expr {hypot($x - $endpoint_x, $y - $endpoint_y)}] \
    [expr {abs($x - $endpoint_x) + abs($y - $endpoint_y)}] $after [expr {$before - $after}]]

  # The splice is undone before the next cell.
  $output disconnect
  $endpoint_iterm disconnect
  $endpoint_iterm connect $original
  odb::dbNet_destroy $new_net
  $first disconnect
  $first connect $held
}
