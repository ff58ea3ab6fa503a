gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
foreach layer [expr {[info exists ::env(PICTURE_HIDDEN)] ? $::env(PICTURE_HIDDEN) : {M1 M2}}] {
  gui::set_display_controls "Layers/$layer" visible false
}
# Instances named by PICTURE_MARK (the spare clusters, say) are drawn
# highlighted over the wiring.
if {[info exists ::env(PICTURE_MARK)] && $::env(PICTURE_MARK) ne ""} {
  foreach pattern $::env(PICTURE_MARK) {
    select -type Inst -name $pattern -highlight 0
  }
}
save_image -width $::env(PICTURE_WIDTH) [file normalize $::env(PICTURE)]
gui::hide
