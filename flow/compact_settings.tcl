# THE COMPACT BUILD
# Read after flow/settings.tcl, for revision C's function built again under
# build/compact.
source [file dirname [info script]]/lp_settings.tcl

# FLOORPLAN
# 3,490 sites by 349 rows, 2:1, with revision A's core margin.
set die_width 188.46
set die_height 94.23
set target_utilization 0.60

# MACROS
# The store row two strap steps west shortens its overlap with the return
# row from 54 to 43 um and leaves 21 um of tapped rows at its west end. The
# released position left one horizontal edge over capacity in global route.
set north_row_shift 2

# PLACEMENT
set gp_density 0.72

# SPARE CELLS
# Eight columns by three rows, each cluster in the middle of its share of
# the core, so that no point of the core is more than 19.3 um from one.
set spare_grid {8 3}
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set spare_columns {}
for {set i 0} {$i < [lindex $spare_grid 0]} {incr i} {
  lappend spare_columns [format %.2f [expr {$core_margin + ($i + 0.5) * $core_width / [lindex $spare_grid 0]}]]
}
set spare_rows {}
for {set i 0} {$i < [lindex $spare_grid 1]} {incr i} {
  lappend spare_rows [format %.2f [expr {$core_margin + ($i + 0.5) * $core_height / [lindex $spare_grid 1]}]]
}

# LOOP SPARES
# A cluster of the loop's kinds next to every loop endpoint that no grid
# cluster reaches within 12 um in Manhattan distance, where one spliced cell
# was measured at 60 ps or less. The 9 um cover radius leaves 3 um for the
# moves of placement repair and legalization.
set loop_spare_mix {NAND2x2 1 NOR2x2 1 INVx3 1 AOI22x1 1 OAI22x1 1 AO22x2 1}
set loop_spare_reach 12.0
set loop_spare_radius 9.0
set loop_driver_drive 2

# HOLD ECO
# Endpoints under 5 ps of hold after routing take HB1 cells, about 8 ps each
# at FF, where their setup keeps 100 ps.
set hold_eco_margin_ps 5.0
set hold_eco_cell HB1xp67_ASAP7_75t_R
set hold_eco_cell_ps 8.0
set hold_eco_setup_ps 100.0
