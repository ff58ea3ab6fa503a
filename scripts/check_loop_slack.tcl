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

proc endpoint_pin {cell name pin_name} {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == $pin_name"]
  if {[llength $pin] != 1} {
    fail "$name has no pin $pin_name"
  }
  return $pin
}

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
  dict lappend endpoints $kind [endpoint_pin $cell $name $pin_name]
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
# pointers beyond it, which the revision B gate lengthens as much. A netlist
# that keeps the gather_select nets is timed through them. One that keeps
# none (a build with no ECO after it) is timed from the registers of the
# revision B gate instead: the drain entry's age count, the one-hot drain
# pointer and the arbiter's send flag behind drain_moved.
# LOOP_TERM=nets or registers takes one way whatever the netlist keeps.
set term_way [expr {[info exists ::env(LOOP_TERM)] && $::env(LOOP_TERM) ne "" ? $::env(LOOP_TERM) : "auto"}]
if {$term_way ni {auto nets registers}} {
  fail "LOOP_TERM is $term_way, not nets or registers"
}
set term_nets [get_nets -quiet u_store_queue.gather_select*]
if {$term_way eq "auto"} {
  set term_way [expr {[llength $term_nets] > 0 ? "nets" : "registers"}]
}
if {$term_way eq "nets"} {
  if {[llength $term_nets] != $entry_count} {
    fail "[llength $term_nets] gather_select nets for $entry_count entries"
  }
  set through_args [list -through $term_nets]
  set through_words "through the gather term"
  set term_source "the kept nets u_store_queue.gather_select, [llength $term_nets] nets"
} else {
  set term_regs {}
  foreach cell [concat [get_cells -quiet u_store_queue.*] [get_cells -quiet u_arbiter.*]] {
    set name [string map {\\ ""} [get_full_name $cell]]
    if {[regexp {^u_store_queue\.(age_q|drain_q)\[[0-9]+\]} $name -> kind] ||
        [regexp {^u_arbiter\.(store_send_q)($|[^A-Za-z0-9_\[])} $name -> kind]} {
      set pins [get_pins -of_objects $cell -filter "is_clock == 1"]
      if {[llength $pins] != 1} {
        fail "$name has [llength $pins] clock pins"
      }
      dict lappend term_regs $kind {*}$pins
    }
  }
  foreach {kind least} [list age_q 1 drain_q $entry_count store_send_q 1] {
    set found [expr {[dict exists $term_regs $kind] ? [llength [dict get $term_regs $kind]] : 0}]
    if {$found < $least} {
      fail "no gather_select nets, and $found $kind registers of the gather term (at least $least)"
    }
    lappend counts "$found $kind"
  }
  set through_args [list -from [concat {*}[dict values $term_regs]]]
  set through_words "from the gather term's registers"
  set term_source "its registers, [join $counts {, }] ([llength $term_nets] gather_select nets)"
}
puts "GATHER term measured by $term_way: $term_source"
set through [find_timing_paths {*}$through_args -path_delay max -group_path_count 1 -sort_by_slack]
if {[llength $through] == 0} {
  fail "no timed path $through_words"
}
set through_slack [get_property [lindex $through 0] slack]
if {$term_way eq "nets"} {
  puts [format "GATHER through the gather term: worst %.1f ps from %s to %s" $through_slack \
    [get_full_name [get_property [lindex $through 0] startpoint]] [get_full_name [get_property [lindex $through 0] endpoint]]]
} else {
  puts [format "GATHER from the gather term's registers: worst %.1f ps from %s to %s" $through_slack \
    [get_full_name [get_property [lindex $through 0] startpoint]] [get_full_name [get_property [lindex $through 0] endpoint]]]
  # Without the nets, a path from the compare through the term cannot be told
  # from the compare's other paths, so every path from the compare is held to
  # the same limit.
  set compare_any [lindex [find_timing_paths -from $starts -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$compare_any eq ""} {
    fail "no timed path from the compare registers"
  }
  set compare_slack [get_property $compare_any slack]
  puts [format "GATHER from the compare registers to any endpoint: worst %.1f ps from %s to %s" \
    $compare_slack [get_full_name [get_property $compare_any startpoint]] \
    [get_full_name [get_property $compare_any endpoint]]]
  set through_slack [expr {min($through_slack, $compare_slack)}]
  set through_words "from the gather term's registers and the compare"
}
report_checks {*}$through_args -path_delay max -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $work_dir/loop_slack.through.rpt

# SRAM INPUTS
# Every signal input of the SRAMs, at or above zero slack. The worst path of
# revision B runs through the gather term to the attribute SRAM's read
# enable. An input without a setup check must be a constant.
set srams [get_cells -filter "ref_name =~ fakeregfile_*"]
set srams [lmap sram $srams {expr {[get_property $sram ref_name] in $sram_masters ? $sram : [continue]}}]
if {[llength $srams] != 8} {
  fail "[llength $srams] SRAMs found, 8 expected"
}
set sram_pins {}
foreach sram $srams {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] ""] ni $sram_clock_pins} {
      lappend sram_pins $pin
      dict lappend pins_of [get_full_name $sram] $pin
    }
  }
}
set sram_paths [find_timing_paths -to $sram_pins -path_delay max \
  -group_path_count [expr {2 * [llength $sram_pins]}] -endpoint_path_count 1 -sort_by_slack]
if {[llength $sram_paths] == 0} {
  fail "no setup check on any SRAM input"
}
set sram_timed {}
set sram_short 0
foreach path $sram_paths {
  dict set sram_timed [get_full_name [get_property $path endpoint]] 1
  if {[get_property $path slack] < 0} {
    incr sram_short
  }
}
set sram_tied 0
set sram_untimed {}
foreach pin $sram_pins {
  if {[dict exists $sram_timed [get_full_name $pin]]} {
    continue
  }
  if {[constant_driver $pin] eq ""} {
    lappend sram_untimed [get_full_name $pin]
  } else {
    incr sram_tied
  }
}
if {[llength $sram_untimed] != 0} {
  fail [format "%d SRAM inputs driven by logic have no setup check (first %s)" \
    [llength $sram_untimed] [lindex $sram_untimed 0]]
}
dict for {sram pins} $pins_of {
  set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$path ne ""} {
    puts [format "SRAM %-38s %4d inputs, worst %.1f ps at %s" $sram [llength $pins] [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
set sram_worst [lindex $sram_paths 0]
set sram_slack [get_property $sram_worst slack]
puts [format "SRAM inputs: worst %.1f ps from %s to %s" $sram_slack \
  [get_full_name [get_property $sram_worst startpoint]] [get_full_name [get_property $sram_worst endpoint]]]
report_checks -to [get_property $sram_worst endpoint] -path_delay max -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $work_dir/loop_slack.sram.rpt

# SRAM CLOCK GATES
# A build that gates each SRAM clock pin names its gate count in
# LOOP_SRAM_GATES (0 for revisions A and B and the grade). Every gate
# enable is held to zero slack like the SRAM inputs, and one without a
# setup check must be a constant.
set gates_expected [expr {[info exists ::env(LOOP_SRAM_GATES)] && $::env(LOOP_SRAM_GATES) ne "" ?
  $::env(LOOP_SRAM_GATES) : 0}]
if {![string is digit -strict $gates_expected]} {
  fail "LOOP_SRAM_GATES is $gates_expected, not a count"
}
set gates [get_cells -quiet -filter "ref_name =~ ICGx5*" *]
if {[llength $gates] != $gates_expected} {
  fail "[llength $gates] SRAM clock gates (ICGx5) found, $gates_expected expected"
}
set gate_families {}
foreach gate $gates {
  set name [string map {\\ ""} [get_full_name $gate]]
  if {![regexp {^u_(store_queue|return_path)\..*\.u_(write|read)_gate\.u_icg$} $name -> unit port]} {
    fail "$name is not the write or read gate of a store or return SRAM"
  }
  set pin [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  if {[llength $pin] != 1} {
    fail "$name has no pin ENA"
  }
  dict lappend gate_families "[dict get {store_queue store return_path return} $unit] $port" $pin
}
set gate_pins [concat {*}[dict values $gate_families]]
set gate_short 0
set gate_tied 0
set gate_untimed {}
set gate_slack ""
if {$gates_expected > 0} {
  set family_names {{store write} {store read} {return write} {return read}}
  foreach family $family_names {
    if {![dict exists $gate_families $family]} {
      fail "no SRAM clock gate of the $family family"
    }
  }
  set gate_paths [find_timing_paths -to $gate_pins -path_delay max \
    -group_path_count [expr {2 * [llength $gate_pins]}] -endpoint_path_count 1 -sort_by_slack]
  set gate_timed {}
  foreach path $gate_paths {
    dict set gate_timed [get_full_name [get_property $path endpoint]] 1
    if {[get_property $path slack] < 0} {
      incr gate_short
    }
  }
  foreach pin $gate_pins {
    if {[dict exists $gate_timed [get_full_name $pin]]} {
      continue
    }
    if {[constant_driver $pin] eq ""} {
      lappend gate_untimed [get_full_name $pin]
    } else {
      incr gate_tied
    }
  }
  foreach family $family_names {
    set pins [dict get $gate_families $family]
    set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      puts [format "SRAM gate %-12s %2d enables, none timed" $family [llength $pins]]
      continue
    }
    puts [format "SRAM gate %-12s %2d enables, worst %.1f ps from %s to %s" $family [llength $pins] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  foreach pin $gate_untimed {
    puts "SRAM gate enable driven by logic without a setup check: $pin"
  }
  if {[llength $gate_paths] > 0} {
    set gate_worst [lindex $gate_paths 0]
    set gate_slack [format %.1f [get_property $gate_worst slack]]
    report_checks -to [get_property $gate_worst endpoint] -path_delay max -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $work_dir/loop_slack.sram_gate.rpt
  }
}

# STCX CHECK
# A late fix to ordering or reservations lands in the cycle of the stcx
# check, so a base for a metal-only ECO (LOOP_STCX=1) holds its cone to the
# reserve too: the entries' valid and open flops, the pointers and counts,
# write_valid_q and the store write gate's enable. Every path into them is
# timed, and those from the back-invalidate registers are named apart.
set stcx_expected [expr {[info exists ::env(LOOP_STCX)] && $::env(LOOP_STCX) ne "" ? $::env(LOOP_STCX) : 0}]
if {$stcx_expected ni {0 1}} {
  fail "LOOP_STCX is $stcx_expected, not 0 or 1"
}
set stcx_short 0
if {$stcx_expected} {
  set stcx_ends {}
  foreach cell [get_cells u_store_queue.*] {
    set name [string map {\\ ""} [get_full_name $cell]]
    if {[regexp {^u_store_queue\.(valid|open)_q\[[0-9]+\]} $name -> kind] ||
        [regexp {^u_store_queue\.(tail|count|unsent|free|write_valid)_q($|[^A-Za-z0-9_])} $name -> kind]} {
      set pin_name D
    } elseif {$name eq "u_store_queue.u_write_gate.u_icg"} {
      set kind write_gate
      set pin_name ENA
    } else {
      continue
    }
    dict lappend stcx_ends $kind [endpoint_pin $cell $name $pin_name]
  }
  foreach kind {valid open tail count unsent free write_valid write_gate} {
    if {![dict exists $stcx_ends $kind]} {
      fail "no $kind endpoint of the stcx check's cone"
    }
  }
  set stcx_pins [concat {*}[dict values $stcx_ends]]
  set stcx_paths [find_timing_paths -to $stcx_pins -path_delay max \
    -group_path_count [expr {2 * [llength $stcx_pins]}] -endpoint_path_count 1 -sort_by_slack]
  if {[llength $stcx_paths] == 0} {
    fail "no timed path into the stcx check's cone"
  }
  foreach path $stcx_paths {
    if {[get_property $path slack] < $reserve_ps} {
      incr stcx_short
    }
  }
  set stcx_worst [lindex $stcx_paths 0]
  set stcx_slack [get_property $stcx_worst slack]
  puts [format "STCX cone worst %.1f ps from %s to %s" $stcx_slack \
    [get_full_name [get_property $stcx_worst startpoint]] [get_full_name [get_property $stcx_worst endpoint]]]
  dict for {kind pins} $stcx_ends {
    set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1 -sort_by_slack] 0]
    puts [format "STCX %-11s %4d endpoints, worst %.1f ps" $kind [llength $pins] [get_property $path slack]]
  }
  set inv_starts {}
  foreach cell [get_cells u_status_input.*] {
    if {[regexp {^u_status_input\.inv_(addr|valid)} [string map {\\ ""} [get_full_name $cell]]]} {
      lappend inv_starts {*}[get_pins -of_objects $cell -filter "is_clock == 1"]
    }
  }
  set inv_path [lindex [find_timing_paths -from $inv_starts -to $stcx_pins -path_delay max \
    -group_path_count 1 -sort_by_slack] 0]
  if {[llength $inv_starts] == 0 || $inv_path eq ""} {
    fail "no timed path from the back-invalidate registers into the stcx check's cone"
  }
  set inv_slack [get_property $inv_path slack]
  puts [format "STCX from the back-invalidate registers: worst %.1f ps from %s to %s" $inv_slack \
    [get_full_name [get_property $inv_path startpoint]] [get_full_name [get_property $inv_path endpoint]]]
  report_checks -from [get_property $inv_path startpoint] -to [get_property $inv_path endpoint] -path_delay max \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $work_dir/loop_slack.stcx.rpt
}

# VERDICT
# A failing run names the parts below their limits.
set below {}
if {$short > 0} {
  lappend below "gather endpoints"
}
if {$through_slack < $reserve_ps} {
  lappend below "gather term"
}
if {$sram_short > 0} {
  lappend below "SRAM inputs"
}
if {$gate_short > 0 || [llength $gate_untimed] > 0} {
  lappend below "SRAM gate enables"
}
if {$stcx_short > 0} {
  lappend below "stcx cone"
}
set figure [format "%.1f ps worst gather slack at SS (reserve %d ps), %d of %d endpoints below, %d entries; %.1f ps %s to any endpoint; %s, %s; %.1f ps worst at SRAM inputs (limit 0 ps), %d of %d timed below, %d untimed all tied" \
  $slack $reserve_ps $short [llength $end_pins] $entry_count $through_slack $through_words $parasitics $clocks \
  $sram_slack $sram_short [llength $sram_paths] $sram_tied]
if {$gates_expected > 0} {
  append figure [format "; %s at %d SRAM gate enables (limit 0 ps), %d timed below, %d untimed by logic, %d tied" \
    [expr {$gate_slack eq "" ? "no timed path" : "$gate_slack ps worst"}] [llength $gate_pins] $gate_short \
    [llength $gate_untimed] $gate_tied]
}
if {$stcx_expected} {
  append figure [format "; %.1f ps worst into the stcx check's cone (%d endpoints, %d below the reserve), %.1f ps from the back-invalidate registers" \
    $stcx_slack [llength $stcx_pins] $stcx_short $inv_slack]
}
if {[llength $below] > 0} {
  append figure "; below: [join $below {, }]"
}
verdict [expr {[llength $below] == 0}] $figure
