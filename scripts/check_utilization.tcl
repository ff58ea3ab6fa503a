source [file dirname [file normalize [info script]]]/../flow/util.tcl

set tolerance 0.02
set floorplan $::env(CHECK_FLOORPLAN_DB)
set later_def $::env(CHECK_DEF)

proc verdict {ok figure} {
  puts "CHECK utilization [expr {$ok ? "PASS" : "FAIL"}] $figure"
  exit [expr {$ok ? 0 : 1}]
}

proc fail {message} {
  verdict 0 "cannot run: $message"
}

# Cells, taps and macros count, fill and decap do not.
proc counted {master} {
  global counted_masters
  set name [$master getName]
  if {![info exists counted_masters($name)]} {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signals 1
      }
    }
    set counted_masters($name) [expr {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || $signals}]
  }
  return $counted_masters($name)
}

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

foreach file [list $floorplan $later_def] {
  if {![file exists $file]} {
    fail "no database $file"
  }
}

# FLOORPLAN
read_libraries
if {[file extension $floorplan] eq ".def"} {
  read_def $floorplan
} else {
  read_db $floorplan
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set area 0.0
foreach inst [$block getInsts] {
  if {[counted [$inst getMaster]]} {
    set area [expr {$area + [master_area [$inst getMaster]]}]
  }
}
set at_floorplan [expr {$area / $core_area}]

# LATER STAGE
# The later layout is read from its DEF against the floorplan's core, which
# placement and routing keep.
set die [$block getDieArea]
set die_line [format "DIEAREA ( %d %d ) ( %d %d ) ;" [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set stream [open $later_def]
set section ""
set later_area 0.0
set instances 0
set declared -1
set same_die 0
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {$line eq $die_line} {
    set same_die 1
  } elseif {[regexp {^COMPONENTS ([0-9]+) ;} $line -> declared]} {
    set section components
  } elseif {$line eq "END COMPONENTS"} {
    break
  } elseif {$section eq "components" && [regexp {^- (\S+) (\S+)} $line -> name master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      close $stream
      fail "$later_def: unknown master $master_name"
    }
    if {[counted $master]} {
      set later_area [expr {$later_area + [master_area $master]}]
    }
    incr instances
  }
}
close $stream
if {$instances == 0 || $instances != $declared} {
  fail "$later_def: $instances of $declared components read"
}
if {!$same_die} {
  fail "$later_def has another die than $floorplan"
}
set later [expr {$later_area / $core_area}]

# The build's own target, given by its make rules, and revision A's 48% where
# a build gives none.
set target [expr {[info exists ::env(TARGET_UTILIZATION)] && $::env(TARGET_UTILIZATION) ne "" ?
  $::env(TARGET_UTILIZATION) : 0.48}]
verdict [expr {abs($at_floorplan - $target) <= $tolerance}] \
  [format "%.1f%% at the floorplan (target %.0f%% within %.0f points, core %.1f um2), %.1f%% in %s" \
    [expr {100 * $at_floorplan}] [expr {100 * $target}] [expr {100 * $tolerance}] $core_area \
    [expr {100 * $later}] [file tail $later_def]]
