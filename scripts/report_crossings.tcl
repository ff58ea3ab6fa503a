source [file dirname [file normalize [info script]]]/check_layout.tcl

# CLOCK CROSSINGS
# The worst path of each crossing group at SS against the bound that the
# constraints' set_max_delay -ignore_clock_latency puts on it, as the timer
# holds it. The delay compared is the data arrival from the launching clock
# pin plus the setup time of the capturing register, so that delay and
# slack add up to the bound.

set database $::env(CHECK_DB)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set work_dir $::env(CHECK_WORK)

proc verdict {ok figure} {
  puts "CHECK crossings [expr {$ok ? "PASS" : "FAIL"}] $figure"
  exit [expr {$ok ? 0 : 1}]
}

proc fail {message} {
  verdict 0 "cannot run: $message"
}

# GROUPS
# Name, the cells searched and the pattern of the launching registers. A
# group takes the paths from its registers of one clock into the other
# clock, in whichever direction its registers launch.
set groups {
  write_pointer u_request_fifo.* {^u_request_fifo\.write_gray_q\[[0-9]+\]}
  read_pointer  u_request_fifo.* {^u_request_fifo\.read_gray_q\[[0-9]+\]}
  reset_state   u_reset_ctrl.*   {^u_reset_ctrl\.}
  storage       u_request_fifo.* {^u_request_fifo\.g_entry\[[0-9]+\]\.word_q\[[0-9]+\]}
}
set domains {core_clk l2_clk}
set other_clock {core_clk l2_clk l2_clk core_clk}

# DATABASE
set block [read_checked_layout $database SS]
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set parasitics [read_check_parasitics $block $spef]
set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]
foreach clock $domains {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    fail "no clock $clock in $sdc_file"
  }
}

# The clock of each register
foreach clock $domains {
  foreach cell [all_registers -clock $clock -cells] {
    dict set register_clock [get_full_name $cell] $clock
  }
}

proc stripped {name} {
  return [string map {\\ ""} $name]
}

# The bound of a path delay end, as the timer reports it.
proc path_bound {path} {
  if {![$path is_path_delay]} {
    return ""
  }
  sta::with_output_to_variable text [list report_checks -from [get_property $path startpoint] \
    -to [get_property $path endpoint] -path_delay max -format full -digits 3]
  if {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+max_delay\s*$} $text -> bound]} {
    return $bound
  }
  return ""
}

# PATHS
set launching {}
set problems {}
set least_slack 1e9
set least_group ""
set bounds {}
set report [open $work_dir/crossings.rpt w]
foreach {group pattern expression} $groups {
  set starts {}
  foreach cell [get_cells -quiet $pattern] {
    set name [stripped [get_full_name $cell]]
    if {![regexp $expression $name]} {
      continue
    }
    if {![dict exists $register_clock [get_full_name $cell]]} {
      continue
    }
    set clock [dict get $register_clock [get_full_name $cell]]
    dict lappend starts $clock {*}[get_pins -of_objects $cell -filter "is_clock == 1"]
    dict set launching $name $group
  }
  set paths {}
  set directions {}
  dict for {clock pins} $starts {
    set to [dict get $other_clock $clock]
    set found [find_timing_paths -from $pins -to [get_clocks $to] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $found] > 0} {
      lappend paths {*}$found
      lappend directions "$clock to $to"
    }
  }
  set registers [llength [concat {*}[dict values $starts]]]
  if {[llength $paths] == 0} {
    puts "CROSSING $group no path from $registers registers into the other clock"
    lappend problems "$group: no path"
    continue
  }
  set paths [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths]
  set unbound 0
  foreach path $paths {
    if {![$path is_path_delay]} {
      incr unbound
    }
  }
  set worst [lindex $paths 0]
  set slack [get_property $worst slack]
  set arrival [get_property $worst arrival]
  set required [get_property $worst required]
  set endpoint [get_full_name [get_property $worst endpoint]]
  set startpoint [get_full_name [get_property $worst startpoint]]
  set bound [path_bound $worst]
  puts $report "# $group: worst of [llength $paths] paths to as many endpoints, [join $directions {, }]"
  report_checks -from [get_property $worst startpoint] -to [get_property $worst endpoint] -path_delay max \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $work_dir/crossings.$group.rpt
  set file [open $work_dir/crossings.$group.rpt]
  puts $report [read $file]
  close $file
  file delete $work_dir/crossings.$group.rpt
  if {$bound eq "" || $unbound > 0} {
    puts [format "CROSSING %s no bound: %d of %d paths without set_max_delay, timed as clock paths, worst slack %.1f ps to %s (from %s, %s)" \
      $group $unbound [llength $paths] $slack $endpoint $startpoint [join $directions {, }]]
    lappend problems "$group: no bound"
    continue
  }
  set setup [expr {$bound - $required}]
  set delay [expr {$arrival + $setup}]
  puts [format "CROSSING %s worst %.1f ps to %s (bound %s ps, slack %.1f ps; from %s, arrival %.1f ps + setup %.1f ps, %s, %d endpoint%s)" \
    $group $delay $endpoint [format %g $bound] $slack $startpoint $arrival $setup [join $directions {, }] [llength $paths] \
    [expr {[llength $paths] == 1 ? "" : "s"}]]
  dict set bounds $group [format %g $bound]
  if {$slack < 0} {
    lappend problems [format "%s: %.1f ps over its bound of %g ps" $group [expr {-$slack}] $bound]
  }
  if {$slack < $least_slack} {
    set least_slack $slack
    set least_group $group
  }
}

# OTHER CROSSINGS
# The worst path into every endpoint of each direction. One that starts
# outside the groups is a crossing the groups do not name.
set others {}
set crossing_ends 0
foreach from $domains {
  set to [dict get $other_clock $from]
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    incr crossing_ends
    set start [stripped [get_full_name [get_property $path startpoint]]]
    if {![dict exists $launching [regsub {/[^/]+$} $start ""]]} {
      lappend others $path
    }
  }
}
if {[llength $others] == 0} {
  puts "CROSSING other none: the worst path into each of $crossing_ends crossing endpoints starts in a group"
} else {
  set others [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $others]
  set worst [lindex $others 0]
  set slack [get_property $worst slack]
  set bound [path_bound $worst]
  puts [format "CROSSING other %d of %d crossing endpoints reached from outside the groups, worst slack %.1f ps from %s to %s (bound %s)" \
    [llength $others] $crossing_ends $slack [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]] [expr {$bound eq "" ? "none" : "$bound ps"}]]
  if {$bound eq ""} {
    lappend problems "other: no bound"
  } elseif {$slack < 0} {
    lappend problems [format "other: %.1f ps over its bound of %g ps" [expr {-$slack}] $bound]
  }
}
close $report

# VERDICT
if {[llength $problems] > 0} {
  verdict 0 "[join $problems {; }]; $parasitics, $clocks"
}
verdict 1 [format "%d groups within their bounds at SS (%s), least slack %.1f ps (%s); %s, %s" \
  [dict size $bounds] [join [lmap {group bound} $bounds {string cat "$group $bound ps"}] {, }] \
  $least_slack $least_group $parasitics $clocks]
