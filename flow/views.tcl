source [file dirname [info script]]/util.tcl

# One session for each view, with one corner loaded: with several, the
# fast view would take the slow clock-to-output.
proc replace_lef_obstructions {file layer rects} {
  set channel [open $file]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  set result {}
  set inside 0
  set skipping 0
  set replaced 0
  foreach line $lines {
    set words [string trim $line]
    if {$words eq "OBS"} {
      set inside 1
    } elseif {$inside && [string match "LAYER *" $words]} {
      set skipping 0
      if {[lindex $words 1] eq $layer} {
        lappend result $line {*}$rects
        set skipping 1
        set replaced 1
        continue
      }
    } elseif {$inside && $words eq "END"} {
      set inside 0
      set skipping 0
    }
    if {!$skipping} {
      lappend result $line
    }
  }
  if {!$replaced} {
    fail "$file has no $layer obstruction to replace"
  }
  set channel [open $file w]
  puts $channel [join $result \n]
  close $channel
}

set view $::env(VIEW)
set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
read_libraries [list $corner]
read_db $::env(VIEW_DB)

switch $view {
  abstract {
    # The block takes every layer whole but M7. There the abstract covers
    # everything except the reserved tracks, each kept clear by the layer's
    # spacing, so the top level can route its feedthroughs on them and nowhere
    # else.
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $feedthrough_layer]
    set spacing [$layer getSpacing]
    set die [$block getDieArea]
    set tracks {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $feedthrough_layer} {
        lappend tracks [list [$box xMin] [$box xMax]]
      }
    }
    if {[llength $tracks] == 0} {
      fail "no reserved $feedthrough_layer track in the routed database"
    }
    set tracks [lsort -integer -index 0 $tracks]
    set shapes {}
    set left [$die xMin]
    foreach track $tracks {
      lassign $track track_min track_max
      set right [expr {$track_min - $spacing}]
      if {$right > $left} {
        lappend shapes [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($left) / $dbu}] \
          [expr {double([$die yMin]) / $dbu}] [expr {double($right) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
      }
      set left [expr {$track_max + $spacing}]
    }
    if {[$die xMax] > $left} {
      lappend shapes [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($left) / $dbu}] \
        [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    }
    replace_lef_obstructions $views_dir/$design.lef $feedthrough_layer $shapes
    puts "VIEW abstract: [llength $tracks] reserved $feedthrough_layer tracks left free, [llength $shapes] $feedthrough_layer obstructions"
    write_verilog -remove_cells [concat $tap_master [fill_masters]] $views_dir/$design.v
  }
  timing {
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $views_dir/${design}_$corner.spef
    read_spef $views_dir/${design}_$corner.spef
    read_constraints
    report_setup $corner
    report_hold $corner
    # The model is written without derates, so that the chip's top applies
    # its own once. The timer would put them on the check arcs but not on
    # the clock-to-output arcs, and a top with OCV would derate the inputs
    # twice.
    unset_timing_derate
    write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design \
      $views_dir/${design}_$corner.lib
  }
  constraints {
    extract_parasitics -ext_model_file $rcx_rules -for_timing
    read_constraints
    write_sdc -map_hpins $views_dir/$design.$::env(SIGNOFF_MODE).sdc
  }
  default {
    fail "unknown view $view"
  }
}
puts "VIEW $view written"
