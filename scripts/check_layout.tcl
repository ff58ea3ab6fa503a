source [file dirname [file normalize [info script]]]/../flow/util.tcl

# The layout as the checks time it. A clock port that drives only a few pins
# feeds a built tree.
proc read_checked_layout {database corner_list} {
  if {![file exists $database]} {
    fail "no database $database"
  }
  read_libraries $corner_list
  if {[file extension $database] eq ".def"} {
    read_def $database
  } else {
    read_db $database
  }
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  foreach port {l2_clk core_clk} {
    if {[llength [[[$block findBTerm $port] getNet] getITerms]] > 16} {
      set ::clock_tree_built 0
    }
  }
  return $block
}

# Parasitics from the SPEF when one is given, else extracted from routed
# wires, else estimated from placement. Returns which it took.
proc read_check_parasitics {block spef} {
  set signal_nets 0
  set wired_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      incr signal_nets
      if {[$net getWire] ne "NULL"} {
        incr wired_nets
      }
    }
  }
  if {$spef ne ""} {
    if {![file exists $spef]} {
      fail "no SPEF $spef"
    }
    read_spef $spef
    return "SPEF"
  }
  if {$wired_nets > $signal_nets / 2} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::rcx_rules -for_timing
    return "extracted"
  }
  set_wire_rc -clock -layer $::clock_wire_layer
  estimate_parasitics -placement
  return "placement estimate"
}

# The tie cell behind a pin, straight or through the buffers that repair
# puts on a tie net, else "".
proc constant_driver {pin} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $drivers]
    set master [get_property $cell ref_name]
    if {[string match TIE* $master]} {
      return $master
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set pin [get_pins [get_full_name $cell]/A]
  }
  return ""
}
