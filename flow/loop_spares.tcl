source [file dirname [info script]]/util.tcl
source [file dirname [info script]]/../scripts/loop_endpoints.tcl

# LOOP SPARE CLUSTERS
# Small clusters for a one-cell change on the loop, put next to the placed
# loop endpoints that no grid cluster reaches. Clusters fixed at the
# floorplan do not stay near endpoints that the placer then moves, and the
# tree stage still moves the entry clock gates by up to 28 um, so they come
# once the tree is built.
set ::clock_tree_built 1
load_stage 7_cts $cts_dir
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SPARES OF THE GRID
set kinds {}
foreach {master count} $loop_spare_mix {
  lappend kinds [regsub {x[0-9p]+$} $master ""]
}
set grid_spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_[0-9]+_} [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  foreach kind $kinds {
    if {[regexp "^${kind}x" $master]} {
      dict lappend grid_spares $kind [inst_centre $inst]
    }
  }
}

proc nearest {places place} {
  set best 1e9
  foreach other $places {
    set best [expr {min($best, [manhattan $place $other])}]
  }
  return $best
}

# ENDPOINTS OUT OF REACH
# An endpoint is out of reach when some kind has no grid spare within the
# reach, in Manhattan distance.
set endpoints [loop_endpoint_iterms $block]
set open_places {}
dict for {name iterm} $endpoints {
  set place [inst_centre [$iterm getInst]]
  foreach kind $kinds {
    if {![dict exists $grid_spares $kind] || [nearest [dict get $grid_spares $kind] $place] > $loop_spare_reach} {
      lappend open_places $place
      break
    }
  }
}
puts "LOOP [dict size $endpoints] endpoints, [llength $open_places] beyond $loop_spare_reach um of a grid spare of every kind"

# COVER
# Greedy: the open endpoint whose radius holds the most open endpoints
# becomes a cluster centre, until every open endpoint lies within the radius
# of one. Ties go to the first in the list, so the result repeats exactly.
set count [llength $open_places]
set neighbours {}
for {set i 0} {$i < $count} {incr i} {
  set near {}
  set here [lindex $open_places $i]
  for {set j 0} {$j < $count} {incr j} {
    if {[manhattan $here [lindex $open_places $j]] <= $loop_spare_radius} {
      lappend near $j
    }
  }
  lappend neighbours $near
}
set covered [lrepeat $count 0]
set left $count
set centres {}
while {$left > 0} {
  set best -1
  set best_gain 0
  for {set i 0} {$i < $count} {incr i} {
    set gain 0
    foreach j [lindex $neighbours $i] {
      if {![lindex $covered $j]} {
        incr gain
      }
    }
    if {$gain > $best_gain} {
      set best $i
      set best_gain $gain
    }
  }
  foreach j [lindex $neighbours $best] {
    if {![lindex $covered $j]} {
      lset covered $j 1
      incr left -1
    }
  }
  lappend centres [lindex $open_places $best]
}
puts "LOOP [llength $centres] clusters within $loop_spare_radius um of every open endpoint"

# CLUSTERS
# Two rows of cells about the centre, placed unlegalized; the detailed
# placement below makes room for them.
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set row_origin [lindex [$row getOrigin] 0]
set row_bottom [lindex [$row getOrigin] 1]
set orient_at [dict create]
foreach row [$block getRows] {
  set row_bottom [expr {min($row_bottom, [lindex [$row getOrigin] 1])}]
  dict set orient_at [lindex [$row getOrigin] 1] [$row getOrient]
}
set made 0
set index 0
foreach centre $centres {
  set cluster spare_loop_$index
  incr index
  set cells {}
  foreach {master_name count} $loop_spare_mix {
    for {set i 0} {$i < $count} {incr i} {
      lappend cells [list ${cluster}_[string tolower $master_name]_$i ${master_name}_ASAP7_75t_$spare_vt]
    }
  }
  lappend cells [list ${cluster}_tie_high ${spare_tie_high}_ASAP7_75t_$spare_vt]
  lappend cells [list ${cluster}_tie_low ${spare_tie_low}_ASAP7_75t_$spare_vt]
  set rows_of [list [lrange $cells 0 [expr {[llength $cells] / 2 - 1}]] [lrange $cells [expr {[llength $cells] / 2}] end]]

  set centre_x [expr {round([lindex $centre 0] * $dbu)}]
  set centre_row [expr {round(([lindex $centre 1] * $dbu - $row_bottom) / double($row_height))}]
  set placed {}
  foreach row_cells $rows_of offset {-1 0} {
    set width 0
    set masters {}
    foreach cell $row_cells {
      set master [$db findMaster [lindex $cell 1]]
      if {$master eq "NULL"} {
        fail "no cell [lindex $cell 1] for the loop spares"
      }
      lappend masters $master
      incr width [$master getWidth]
    }
    set x [expr {$row_origin + round(double($centre_x - $width / 2 - $row_origin) / $site_width) * $site_width}]
    set y [expr {$row_bottom + ($centre_row + $offset) * $row_height}]
    foreach cell $row_cells master $masters {
      set inst [odb::dbInst_create $block $master [lindex $cell 0]]
      if {![dict exists $orient_at $y]} {
        fail "no row at [expr {double($y) / $dbu}] um for $cluster"
      }
      $inst setOrient [dict get $orient_at $y]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      lappend placed $inst
      incr made
    }
  }

  # TIES
  # Inputs on the cluster's tie pair, alternately, and outputs open.
  set tie_high [$block findInst ${cluster}_tie_high]
  set tie_low [$block findInst ${cluster}_tie_low]
  set high_net [odb::dbNet_create $block ${cluster}_one]
  set low_net [odb::dbNet_create $block ${cluster}_zero]
  [$tie_high findITerm H] connect $high_net
  [$tie_low findITerm L] connect $low_net
  set alternate 0
  foreach inst $placed {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [expr {$alternate ? $low_net : $high_net}]
        set alternate [expr {!$alternate}]
      }
    }
    $inst setDoNotTouch 1
  }
  $high_net setDoNotTouch 1
  $low_net setDoNotTouch 1
}
global_connect

# ENDPOINT DRIVERS
# A splice hangs the detour wire on the gate that drives the endpoint, and
# an x1 gate there spends 45 ps on 8 um of it. Each such driver takes the
# next drive of its own function that the flow may use.
set upsized 0
dict for {name iterm} $endpoints {
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "" || [$driver isDoNotTouch]} {
    continue
  }
  set master_name [[$driver getMaster] getName]
  if {![regexp {^([A-Z0-9]+)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $master_name -> stem drive flavor vt] ||
      [regexp {^(SDF|DFF|ICG|DHL|DLL|TIE|spare)} $master_name] || $drive >= $loop_driver_drive} {
    continue
  }
  set stronger [$db findMaster ${stem}x${loop_driver_drive}${flavor}_ASAP7_75t_$vt]
  if {$stronger eq "NULL"} {
    continue
  }
  $driver swapMaster $stronger
  incr upsized
}
puts "LOOP $upsized endpoint drivers raised to x$loop_driver_drive"

# LEGALIZE AND LOCK
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_placement -max_displacement $dp_max_displacement
if {[catch {check_placement -verbose -report_file_name $cts_dir/7_loop_spares.placement.rpt} message]} {
  fail "placement is not legal: $message"
}
foreach inst [$block getInsts] {
  if {[string match spare_loop_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}

# REACH
# Every loop endpoint to its nearest spare of each kind, grid or loop.
set spares_of [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  foreach kind $kinds {
    if {[regexp "^${kind}x" $master]} {
      dict lappend spares_of $kind [inst_centre $inst]
    }
  }
}
set farthest 0
dict for {name iterm} $endpoints {
  set place [inst_centre [$iterm getInst]]
  foreach kind $kinds {
    set distance [nearest [dict get $spares_of $kind] $place]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_at "$name, $kind"
    }
  }
}
puts [format "SPARE %d loop spares in %d clusters, farthest loop endpoint %.1f um Manhattan from a spare of its kind (%s)" \
  $made [llength $centres] $farthest $farthest_at]
estimate_parasitics -placement
report_setup loop_spares
save_stage 7_loop_spares $cts_dir
