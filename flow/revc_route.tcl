source [file dirname [info script]]/util.tcl

# SCRATCH SESSION
# Only the new connections are ordinary nets here. Every other net is
# special wiring, which the router keeps as it is and routes round.
set eco_dir $::env(ECO_DIR)
read_libraries
read_def $eco_dir/scratch.def
set block [ord::get_db_block]
set to_route 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] > 1} {
    incr to_route
  }
}
puts "ECO $to_route connections to route"

# ROUTING
# The new wires stay on M2 to M4, so every layer above keeps the base's
# wiring, the reserved M7 tracks included.
set_routing_layers -signal $eco_layers
global_route -guide_file $eco_dir/scratch.guide -allow_congestion -verbose
detailed_route -output_drc $eco_dir/scratch.drc.rpt -bottom_routing_layer M1 -top_routing_layer [lindex [split $eco_layers -] 1] \
  -droute_end_iter $eco_route_iterations -verbose 1
write_def $eco_dir/scratch.routed.def
