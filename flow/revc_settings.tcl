# REVISION C
# Read after flow/settings.tcl, for the metal-only ECO on the base under build/lp.
source [file dirname [info script]]/lp_settings.tcl

# ECO ROUTING
set eco_layers M2-M4
set eco_route_iterations 20
