source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(CONGESTION_DEF)

# GLOBAL ROUTE
# The picture's session routes the database again with the flow's layers and
# adjustments, and reports usage and overflow by layer.
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -allow_congestion -congestion_report_file $::env(CONGESTION_REPORT)

# PICTURE
gui::show "source [file dirname [file normalize [info script]]]/congestion_draw.tcl" false
gui::hide
