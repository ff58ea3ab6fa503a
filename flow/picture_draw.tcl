gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
foreach layer [expr {[info exists ::env(PICTURE_HIDDEN)] ? $::env(PICTURE_HIDDEN) : {M1 M2}}] {
  gui::set_display_controls "Layers/$layer" visible false
}
# Instances named by PICTURE_MARK (the spare clusters, say) are drawn
# highlighted over the wiring, and those of PICTURE_MARK_OTHER in a second
# colour.
if {[info exists ::env(PICTURE_MARK)] && $::env(PICTURE_MARK) ne ""} {
  foreach pattern $::env(PICTURE_MARK) {
    select -type Inst -name $pattern -highlight 0
  }
}
if {[info exists ::env(PICTURE_MARK_OTHER)] && $::env(PICTURE_MARK_OTHER) ne ""} {
  foreach pattern $::env(PICTURE_MARK_OTHER) {
    select -type Inst -name $pattern -highlight 1
  }
}
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""} {
  foreach pattern $::env(PICTURE_NETS) {
    select -type Net -name $pattern -highlight 1
  }
}

# CLOSE-UP
# With PICTURE_ZOOM set, the picture shows only the marked instances and
# that many microns round them.
if {[info exists ::env(PICTURE_ZOOM)] && $::env(PICTURE_ZOOM) ne ""} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area {}
  foreach pattern $::env(PICTURE_MARK) {
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$area eq ""} {
          set area $corners
        } else {
          set area [list [expr {min([lindex $area 0], [$box xMin])}] [expr {min([lindex $area 1], [$box yMin])}] \
            [expr {max([lindex $area 2], [$box xMax])}] [expr {max([lindex $area 3], [$box yMax])}]]
        }
      }
    }
  }
  if {$area eq ""} {
    puts "PICTURE no instance matches $::env(PICTURE_MARK)"
    exit 1
  }
  set margin $::env(PICTURE_ZOOM)
  set area [list [expr {[lindex $area 0] / double($dbu) - $margin}] [expr {[lindex $area 1] / double($dbu) - $margin}] \
    [expr {[lindex $area 2] / double($dbu) + $margin}] [expr {[lindex $area 3] / double($dbu) + $margin}]]
  save_image -area $area -width $::env(PICTURE_WIDTH) [file normalize $::env(PICTURE)]
} else {
  save_image -width $::env(PICTURE_WIDTH) [file normalize $::env(PICTURE)]
}
gui::hide
