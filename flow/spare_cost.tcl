source [file dirname [file normalize [info script]]]/../scripts/check_layout.tcl
source [file dirname [file normalize [info script]]]/../scripts/loop_endpoints.tcl

# The cost of a one-cell change on the loop: a spare of each kind that the
# loop clusters hold, spliced before the loop endpoints that rank worst, with
# every net's parasitics estimated from placement before and after, so that
# only the splice differs. A routed SPEF has no parasitics for the new net and
# would price a splice at its bare gate delay.
set block [read_checked_layout $::env(COST_DB) SS]
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set limit_ps $::env(COST_LIMIT_PS)
set ps_per_um $::env(COST_PS_PER_UM)
set rank_count $::env(COST_RANK)
set spare_pattern $::env(COST_SPARES)

# SPARES BY KIND
# The input that takes the endpoint's net comes first, and the others are
# held at their non-controlling value, so each kind passes the net on.
set kind_pins {
  NAND2 {A {B 1}}
  NOR2  {A {B 0}}
  INV   {A {}}
  AOI22 {A1 {A2 1 B1 0 B2 0}}
  OAI22 {A1 {A2 0 B1 1 B2 1}}
  AO22  {A1 {A2 1 B1 0 B2 0}}
}
set spares [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $spare_pattern $name] || ![regexp {^(spare_loop_[0-9]+|spare_[0-9]+_[0-9]+)_} $name -> cluster]} {
    continue
  }
  set master [[$inst getMaster] getName]
  foreach kind [dict keys $kind_pins] {
    if {[regexp "^${kind}x" $master]} {
      dict lappend spares $kind [list $inst $cluster [inst_centre $inst]]
    }
  }
}
foreach kind [dict keys $kind_pins] {
  if {![dict exists $spares $kind]} {
    fail "no spare of kind $kind matches $spare_pattern"
  }
  puts "COST kind $kind: [llength [dict get $spares $kind]] spares matching $spare_pattern"
}

proc nearest_spare {kind place} {
  set best ""
  foreach spare [dict get $::spares $kind] {
    set distance [manhattan $place [lindex $spare 2]]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $spare $distance]
    }
  }
  return $best
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set dbu [$::block getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  fail "net [$net getName] has no driver"
}

proc worst_slack {args} {
  set path [lindex [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# ENDPOINTS
# Each endpoint's slack, its nearest spare of each kind and the Manhattan
# detour from its net's driver through that spare.
set endpoints [loop_endpoint_iterms $block]
set table {}
dict for {name iterm} $endpoints {
  set slack [worst_slack -to [sta_pin $iterm]]
  if {$slack eq ""} {
    fail "no timed path to $name"
  }
  set place [inst_centre [$iterm getInst]]
  set driver [driver_place [$iterm getNet]]
  set worst_detour 0
  set reach {}
  foreach kind [dict keys $kind_pins] {
    lassign [nearest_spare $kind $place] spare distance
    set detour [expr {[manhattan $driver [lindex $spare 2]] + $distance - [manhattan $driver $place]}]
    set worst_detour [expr {max($worst_detour, $detour)}]
    lappend reach [format "%s %.1f" $kind $distance]
  }
  set predicted [expr {$slack - $ps_per_um * $worst_detour}]
  lappend table [list $name $slack $worst_detour $predicted $place]
  puts [format "COST endpoint %s at %.1f %.1f um, slack %.1f ps, detour %.1f um, slack less predicted cost %.1f ps; nearest %s" \
    $name {*}$place $slack $worst_detour $predicted [join $reach {, }]]
}
puts "COST [llength $table] loop endpoints"

# RANKING
# The longest detours and the least slack left after the predicted cost.
set chosen {}
foreach entry [lrange [lsort -real -decreasing -index 2 $table] 0 [expr {$rank_count - 1}]] {
  dict set chosen [lindex $entry 0] "detour [format %.1f [lindex $entry 2]] um"
}
foreach entry [lrange [lsort -real -increasing -index 3 $table] 0 [expr {$rank_count - 1}]] {
  set reason "slack less predicted cost [format %.1f [lindex $entry 3]] ps"
  if {[dict exists $chosen [lindex $entry 0]]} {
    set reason "[dict get $chosen [lindex $entry 0]], $reason"
  }
  dict set chosen [lindex $entry 0] $reason
}

# SPLICES
# The spare's output drives the endpoint alone and its first input joins the
# endpoint's net, so every other load of that net is timed as well.
set worst_cost -1e9
set worst_splice ""
set splices 0
set failed 0
dict for {name reason} $chosen {
  set endpoint_iterm [dict get $endpoints $name]
  set endpoint_pin [sta_pin $endpoint_iterm]
  set net [$endpoint_iterm getNet]
  set place [inst_centre [$endpoint_iterm getInst]]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $endpoint_iterm} {
      lappend loads $iterm
    }
  }
  set endpoint_before [worst_slack -to $endpoint_pin]
  set loads_before {}
  foreach load $loads {
    lappend loads_before [worst_slack -through [sta_pin $load]]
  }
  puts [format "COST splice at %s (%s): slack %.1f ps, net %s with %d other loads" $name $reason \
    $endpoint_before [$net getName] [llength $loads]]

  foreach kind [dict keys $kind_pins] {
    lassign [nearest_spare $kind $place] spare distance
    lassign $spare inst cluster spare_place
    set high [$block findNet ${cluster}_one]
    set low [$block findNet ${cluster}_zero]
    if {$high eq "NULL" || $low eq "NULL"} {
      fail "cluster $cluster has no tie nets"
    }
    $inst setDoNotTouch 0
    lassign [dict get $kind_pins $kind] first_pin held_pins
    set first [$inst findITerm $first_pin]
    set saved {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set saved [[$iterm getMTerm] getName] [$iterm getNet]
        [$iterm getNet] setDoNotTouch 0
      }
    }
    foreach {pin value} $held_pins {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect [expr {$value ? $high : $low}]
    }
    $first disconnect
    $first connect $net
    set output [$inst findITerm Y]
    set spliced [odb::dbNet_create $block cost_splice_$splices]
    $endpoint_iterm disconnect
    $endpoint_iterm connect $spliced
    $output connect $spliced
    estimate_parasitics -placement

    set endpoint_after [worst_slack -to $endpoint_pin]
    set cost [expr {$endpoint_before - $endpoint_after}]
    set where "the endpoint"
    set least $endpoint_after
    foreach load $loads before $loads_before {
      set after [worst_slack -through [sta_pin $load]]
      if {$before eq ""} {
        fail "[[$load getInst] getName]/[[$load getMTerm] getName] has no timed path before the splice"
      }
      if {$after eq ""} {
        fail "[[$load getInst] getName]/[[$load getMTerm] getName] lost its timed path in the splice"
      }
      set least [expr {min($least, $after)}]
      if {$before - $after > $cost} {
        set cost [expr {$before - $after}]
        set where "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
    set verdict [expr {$cost <= $limit_ps ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failed
    }
    puts [format "COST %s %-5s %s %s at %.1f um Manhattan: endpoint %.1f -> %.1f ps, least slack on the net %.1f ps, cost %.1f ps at %s" \
      $verdict $kind [$inst getName] [[$inst getMaster] getName] $distance $endpoint_before $endpoint_after $least $cost $where]
    if {$cost > $worst_cost} {
      set worst_cost $cost
      set worst_splice "$kind [$inst getName] before $name"
    }
    incr splices

    # UNDO
    $output disconnect
    $endpoint_iterm disconnect
    $endpoint_iterm connect $net
    odb::dbNet_destroy $spliced
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $saved $pin]} {
        $iterm disconnect
        $iterm connect [dict get $saved $pin]
      }
    }
  }
}
estimate_parasitics -placement
puts [format "COST %s %d splices at %d endpoints, worst %.1f ps (%s), %d above the %s ps limit" \
  [expr {$failed == 0 && $splices > 0 ? "PASS" : "FAIL"}] $splices [dict size $chosen] $worst_cost $worst_splice \
  $failed $limit_ps]
exit [expr {$failed == 0 && $splices > 0 ? 0 : 1}]
