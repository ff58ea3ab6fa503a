source [file dirname [file normalize [info script]]]/check_layout.tcl

set reserve_ps $::env(LOOP_RESERVE_PS)
set database $::env(CHECK_DB)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set work_dir $::env(CHECK_WORK)

proc verdict {ok figure} {
  puts "CHECK loop_slack [expr {$ok ? "PASS" : "FAIL"}] $figure"
  exit [expr {$ok ? 0 : 1}]
}

# A flow step that stops inside the check leaves it without a figure.
proc fail {message} {
  verdict 0 "cannot run: $message"
}

# DATABASE
set block [read_checked_layout $database SS]
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARASITICS
set parasitics [read_check_parasitics $block $spef]
set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]

# GATHER ENDPOINTS
# Each entry's state flops and the enable of its clock gate, which loads the
# byte enables, granule and thread on a merge.
set kinds {valid open pending mask gate}
set endpoints {}
foreach cell [get_cells u_store_queue.*] {
  set name [string map {\\ ""} [get_full_name $cell]]
  if {[regexp {^u_store_queue\.(valid|open|pending)_q\[([0-9]+)\]} $name -> kind entry]} {
    set pin_name D
  } elseif {[regexp {^u_store_queue\.mask_q\[([0-9]+)\]\[[0-9]+\]} $name -> entry]} {
    set kind mask
    set pin_name D
  } elseif {[regexp {^u_store_queue\.g_entry\[([0-9]+)\]\.u_entry_gate\.u_icg$} $name -> entry]} {
    set kind gate
    set pin_name ENA
  } else {
    continue
  }
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == $pin_name"]
  if {[llength $pin] != 1} {
    fail "$name has no pin $pin_name"
  }
  dict lappend endpoints $kind $pin
  dict set entries $entry 1
  dict incr per_entry "$kind $entry"
}
set entry_count [dict size $entries]
if {$entry_count == 0} {
  fail "no store-queue entry flops found"
}
foreach kind $kinds {
  for {set entry 0} {$entry < $entry_count} {incr entry} {
    if {![dict exists $per_entry "$kind $entry"]} {
      fail "entry $entry has no $kind endpoint"
    }
  }
}

# GATHER STARTPOINTS
# Both sides of the granule and thread compare: the stage R copies and the
# entries' own fields.
set starts {}
foreach cell [concat [get_cells u_request_stage.g_copy*] [get_cells u_store_queue.g_entry*]] {
  set name [string map {\\ ""} [get_full_name $cell]]
  if {[regexp {^u_request_stage\.g_copy\[[0-9]+\]\.(granule|thread)_q\[} $name] ||
      [regexp {^u_store_queue\.g_entry\[[0-9]+\]\.entry_(granule|thread)_q\[} $name]} {
    lappend starts {*}[get_pins -of_objects $cell -filter "is_clock == 1"]
  }
}
if {[llength $starts] == 0} {
  fail "no compare registers found"
}

# PATHS
set end_pins [concat {*}[dict values $endpoints]]
set paths [find_timing_paths -from $starts -to $end_pins -path_delay max \
  -group_path_count [expr {2 * [llength $end_pins]}] -endpoint_path_count 1 -sort_by_slack]
set reached {}
set short 0
foreach path $paths {
  dict set reached [get_full_name [get_property $path endpoint]] 1
  if {[get_property $path slack] < $reserve_ps} {
    incr short
  }
}
set unreached [expr {[llength $end_pins] - [dict size $reached]}]
if {[llength $paths] == 0 || $unreached > 0} {
  fail "$unreached of [llength $end_pins] gather endpoints have no timed path from the compare"
}

set worst [lindex $paths 0]
set slack [get_property $worst slack]
puts [format "GATHER worst %.1f ps from %s to %s" $slack \
  [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
report_checks -from $starts -to [get_property $worst endpoint] -path_delay max -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $work_dir/loop_slack.path.rpt
foreach kind $kinds {
  set kind_paths [find_timing_paths -from $starts -to [dict get $endpoints $kind] -path_delay max \
    -group_path_count 1 -sort_by_slack]
  puts [format "GATHER %-7s %4d endpoints, worst %.1f ps" $kind [llength [dict get $endpoints $kind]] \
    [get_property [lindex $kind_paths 0] slack]]
}

# PATHS THROUGH THE GATHER TERM
# The gather term also reaches the drain candidate, the grant and the
# pointers beyond it, which the revision B gate lengthens as much.
set term_nets [get_nets u_store_queue.gather_select*]
if {[llength $term_nets] != $entry_count} {
  fail "[llength $term_nets] gather_select nets for $entry_count entries"
}
set through [find_timing_paths -through $term_nets -path_delay max -group_path_count 1 -sort_by_slack]
if {[llength $through] == 0} {
  fail "no timed path through the gather_select nets"
}
set through_slack [get_property [lindex $through 0] slack]
puts [format "GATHER through the gather term: worst %.1f ps from %s to %s" $through_slack \
  [get_full_name [get_property [lindex $through 0] startpoint]] [get_full_name [get_property [lindex $through 0] endpoint]]]
report_checks -through $term_nets -path_delay max -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $work_dir/loop_slack.through.rpt

verdict [expr {$short == 0 && $through_slack >= $reserve_ps}] \
  [format "%.1f ps worst gather slack at SS (reserve %d ps), %d of %d endpoints below, %d entries; %.1f ps through the gather term to any endpoint; %s, %s" \
  $slack $reserve_ps $short [llength $end_pins] $entry_count $through_slack $parasitics $clocks]
