# THE LOW-POWER BUILD OF REVISION B
# What the build's constraints change from revision B's, read after elder_l2if.sdc in every
# session: sign-off names both files for each mode, and the flow reads the two joined into one.
# Everything else, clocks, port budgets, test controls and resets, is revision B's.

# MODE
# Sign-off may read each file in a scope of its own, so the mode is found again here.
if {[info exists ::SIGNOFF_MODE]} {
    set lp_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set lp_mode $::env(SIGNOFF_MODE)
} else {
    set lp_mode func
}
if {$lp_mode ni {func capture shift}} {
    error "elder_l2if_lp.sdc: unknown mode '$lp_mode' (func, capture or shift)"
}

# CLOCK CROSSINGS
# A new implementation takes the 1000 MHz grade's bound on the request FIFO crossing: a bound of
# one core_clk period leaves no room for the 30 ps of core_clk uncertainty, so that two bits of
# successive Gray pointer values could arrive out of order. 800 ps keeps the pointer bits within
# one write (or one read) of each other and the storage settled before the synchronized write
# pointer exposes it. A path delay set again between the same clocks replaces the released one of
# 1000 ps; the hold exceptions stay.
if {$lp_mode eq "func"} {
    set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks l2_clk]
    set_max_delay 800 -ignore_clock_latency -from [get_clocks l2_clk] -to [get_clocks core_clk]
}
