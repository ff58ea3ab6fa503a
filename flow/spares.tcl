# SPARE CELL CLUSTERS
# Sourced at the end of the floorplan, once the taps stand, so that the
# spares count in the utilization there and every later stage works round
# them. They are placed legally by this script and locked, so placement,
# repair and the tree leave them where they are.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ROW OCCUPANCY
# Placed cells, macros with their halo, and every placement blockage.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_bottom [lindex [[lindex [$block getRows] 0] getOrigin] 1]
foreach row [$block getRows] {
  set row_bottom [expr {min($row_bottom, [lindex [$row getOrigin] 1])}]
}
set rows [dict create]
set row_count 0
foreach row [$block getRows] {
  set index [expr {([lindex [$row getOrigin] 1] - $row_bottom) / $row_height}]
  dict lappend rows $index $row
  set row_count [expr {max($row_count, $index + 1)}]
}
set busy [dict create]
proc mark_busy {x1 y1 x2 y2} {
  global busy row_bottom row_height row_count
  set first [expr {max(0, ($y1 - $row_bottom) / $row_height)}]
  set last [expr {min($row_count - 1, ($y2 - 1 - $row_bottom) / $row_height)}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend busy $index [list $x1 $x2]
  }
}
set halo [expr {round($sram_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  mark_busy [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  mark_busy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc span_free {index x1 x2} {
  global busy
  if {![dict exists $busy $index]} {
    return 1
  }
  foreach span [dict get $busy $index] {
    if {$x1 < [lindex $span 1] && $x2 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# A free run of sites in a row, as near the wanted x as the row allows,
# as the row segment and the x of its first site.
proc free_run {index centre width} {
  global rows spare_search
  if {![dict exists $rows $index]} {
    return ""
  }
  set best ""
  foreach row [dict get $rows $index] {
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set row_end [expr {$origin + [$row getSiteCount] * $site}]
    set start [expr {$origin + round(double($centre - $width / 2 - $origin) / $site) * $site}]
    for {set step 0} {$step * $site <= $spare_search} {incr step} {
      set found ""
      foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$x >= $origin && $x + $width <= $row_end && [span_free $index $x [expr {$x + $width}]]} {
          set found $x
          break
        }
      }
      if {$found ne ""} {
        if {$best eq "" || abs($found - $start) < abs([lindex $best 1] - $start)} {
          set best [list $row $found]
        }
        break
      }
    }
  }
  return $best
}

# SCAN AND CLOCKS
set scan_enable [[$block findBTerm scan_en] getNet]
set clock_nets {}
foreach clock {core_clk l2_clk} {
  set net [[$block findBTerm $clock] getNet]
  if {$net eq "NULL"} {
    fail "no net on $clock"
  }
  dict set clock_nets $clock $net
}
if {$scan_enable eq "NULL"} {
  fail "no net on scan_en"
}

# CLUSTERS
# A cluster centre outside the core would have its cells pushed into the
# port band by the search below, so the grid must lie inside the core.
set core [$block getCoreArea]
foreach x_um $spare_columns {
  foreach y_um $spare_rows {
    if {$x_um * $dbu <= [$core xMin] || $x_um * $dbu >= [$core xMax] ||
        $y_um * $dbu <= [$core yMin] || $y_um * $dbu >= [$core yMax]} {
      fail "spare cluster at $x_um $y_um um lies outside the core"
    }
  }
}
set spare_search [expr {round(15.0 * $dbu)}]
set cluster_rows 4
set made 0
set flops 0
foreach y_um $spare_rows {
  set column 0
  foreach x_um $spare_columns {
    set cluster "spare_[lsearch $spare_rows $y_um]_$column"
    set clock [expr {$column < $spare_core_clk_columns ? "core_clk" : "l2_clk"}]
    incr column

    # Cells of the cluster, shared out over its rows by width.
    set cells {}
    foreach {kind count} $spare_mix {
      for {set i 0} {$i < $count} {incr i} {
        lappend cells [list ${cluster}_[string tolower $kind]_$i ${kind}_ASAP7_75t_$spare_vt]
      }
    }
    lappend cells [list ${cluster}_tie_high ${spare_tie_high}_ASAP7_75t_$spare_vt]
    lappend cells [list ${cluster}_tie_low ${spare_tie_low}_ASAP7_75t_$spare_vt]
    set row_cells [lrepeat $cluster_rows {}]
    set row_widths [lrepeat $cluster_rows 0]
    set sized {}
    foreach cell $cells {
      set master [$db findMaster [lindex $cell 1]]
      if {$master eq "NULL"} {
        fail "no cell [lindex $cell 1] for the spares"
      }
      lappend sized [list {*}$cell $master [$master getWidth]]
    }
    foreach cell [lsort -integer -decreasing -index 3 $sized] {
      set narrowest 0
      for {set i 1} {$i < $cluster_rows} {incr i} {
        if {[lindex $row_widths $i] < [lindex $row_widths $narrowest]} {
          set narrowest $i
        }
      }
      lset row_cells $narrowest [concat [lindex $row_cells $narrowest] [list $cell]]
      lset row_widths $narrowest [expr {[lindex $row_widths $narrowest] + [lindex $cell 3]}]
    }

    # Rows nearest the centre, each cluster row in a run of its own.
    set centre_x [expr {round($x_um * $dbu)}]
    set centre_y [expr {round($y_um * $dbu)}]
    set nearest [expr {($centre_y - $row_bottom) / $row_height - $cluster_rows / 2}]
    set placed {}
    set tie_high ""
    set tie_low ""
    for {set i 0} {$i < $cluster_rows} {incr i} {
      set index [expr {$nearest + $i}]
      set width [lindex $row_widths $i]
      set run [free_run $index $centre_x $width]
      if {$run eq ""} {
        fail "no free run of [expr {double($width) / $dbu}] um near $x_um $y_um for $cluster"
      }
      lassign $run row x
      set y [lindex [$row getOrigin] 1]
      mark_busy $x $y [expr {$x + $width}] [expr {$y + $row_height}]
      foreach cell [lindex $row_cells $i] {
        lassign $cell name master_name master cell_width
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        set x [expr {$x + $cell_width}]
        lappend placed $inst
        incr made
        if {$name eq "${cluster}_tie_high"} {
          set tie_high $inst
        } elseif {$name eq "${cluster}_tie_low"} {
          set tie_low $inst
        }
      }
    }

    # TIES
    # Every input on the cluster's tie pair, alternately, and outputs open.
    # Flops take their clock from the root net, so the tree builder hangs them
    # on an ungated leaf, and scan_en, so stitching puts them in a chain.
    set high_net [odb::dbNet_create $block ${cluster}_one]
    set low_net [odb::dbNet_create $block ${cluster}_zero]
    [$tie_high findITerm H] connect $high_net
    [$tie_low findITerm L] connect $low_net
    set alternate 0
    foreach inst $placed {
      if {$inst eq $tie_high || $inst eq $tie_low} {
        continue
      }
      set is_flop [string match SDF* [[$inst getMaster] getName]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$is_flop && $pin eq "CLK"} {
          $iterm connect [dict get $clock_nets $clock]
        } elseif {$is_flop && $pin eq "SE"} {
          $iterm connect $scan_enable
        } elseif {$is_flop && $pin eq "SI"} {
          continue
        } elseif {$is_flop || $alternate} {
          $iterm connect $low_net
          set alternate 0
        } else {
          $iterm connect $high_net
          set alternate 1
        }
      }
      if {$is_flop} {
        incr flops
      } else {
        $inst setDoNotTouch 1
      }
    }
    foreach inst [list $tie_high $tie_low] {
      $inst setDoNotTouch 1
    }
    $high_net setDoNotTouch 1
    $low_net setDoNotTouch 1
  }
}
global_connect
puts "SPARE $made cells in [expr {[llength $spare_rows] * [llength $spare_columns]}] clusters, $flops flops"
