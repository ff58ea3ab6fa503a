# MODE
# Sign-off sets SIGNOFF_MODE for each of its sessions, and the flow may set it too.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func capture shift}} {
    error "elder_l2if.sdc: unknown mode '$mode' (func, capture or shift)"
}

# CLOCKS
if {$mode eq "func"} {
    set l2_period 1111
    set core_period 1000
    set core_setup_uncertainty 30
} else {
    set l2_period 10000
    set core_period 10000
    set core_setup_uncertainty 33
}

create_clock -name l2_clk -period $l2_period [get_ports l2_clk]
set_clock_uncertainty -setup 33 [get_clocks l2_clk]
set_clock_uncertainty -hold 8 [get_clocks l2_clk]

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
switch $mode {
    func    { set test_mode_value 0; set scan_en_value 0 }
    capture { set test_mode_value 1; set scan_en_value 0 }
    shift   { set test_mode_value 1; set scan_en_value 1 }
}

# Test mode hands both resets straight to the registers, bypassing the synchronizers. Low in operation.
set_case_analysis $test_mode_value [get_ports test_mode]

# Scan enable selects the chain inputs and holds every clock gate open. High in shift alone.
set_case_analysis $scan_en_value [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# The load-store unit abuts the west edge in operation. In test the tester loads every port alike.
if {$mode eq "func"} {
    set core_load 2.0
} else {
    set core_load 4.0
}
set_load $core_load [get_ports core_* -filter "direction == output"]
set_load 4.0 [get_ports {l2_* scan_out*} -filter "direction == output"]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so their arcs carry twice the OCV derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set l2_outside [at_mean_arrival l2_clk]
set core_outside [at_mean_arrival core_clk]

if {$mode eq "func"} {
    set core_budget 400
    set l2_budget 550
} else {
    set core_budget 3000
    set l2_budget 3000
}
set test_budget 3000

# Core request group (west edge, core_clk)
set core_request_in [get_ports core_req_* -filter "direction == input"]
set_input_delay {*}$core_outside -max $core_budget $core_request_in
set_input_delay {*}$core_outside -min 0 $core_request_in
set_output_delay {*}$core_outside -max $core_budget [get_ports core_req_ready]
set_output_delay {*}$core_outside -min 0 [get_ports core_req_ready]

# Core return group (west edge, launched on l2_clk into the core's own FIFO)
set core_return_out [get_ports core_ret_* -filter "direction == output"]
set_output_delay {*}$l2_outside -max $core_budget $core_return_out
set_output_delay {*}$l2_outside -min 0 $core_return_out
set_input_delay {*}$l2_outside -max $core_budget [get_ports core_ret_stall]
set_input_delay {*}$l2_outside -min 0 [get_ports core_ret_stall]

# L2 request, return and status (east edge, l2_clk)
set l2_in [get_ports {l2_ret_* l2_stat_*} -filter "direction == input"]
set_input_delay {*}$l2_outside -max $l2_budget $l2_in
set_input_delay {*}$l2_outside -min 0 $l2_in
set l2_out [get_ports l2_req_* -filter "direction == output"]
set_output_delay {*}$l2_outside -max $l2_budget $l2_out
set_output_delay {*}$l2_outside -min 0 $l2_out

# Scan and test (south edge)
# Both controls are static in every mode, so they take the clock of most registers.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$l2_outside -max $test_budget $test_controls
set_input_delay {*}$l2_outside -min 0 $test_controls

# A chain stays in one clock domain, so each scan port is timed against the clock of the registers it reaches.
# Before the chains are stitched l2_clk stands in.
proc chain_clock {port core_registers} {
    if {[get_property $port direction] eq "output"} {
        set cells [get_fanin -to $port -startpoints_only -only_cells]
    } else {
        set cells [get_fanout -from $port -endpoints_only -only_cells]
    }
    foreach cell $cells {
        if {[get_full_name $cell] in $core_registers} {
            return core_clk
        }
    }
    return l2_clk
}

set core_registers [lmap cell [all_registers -clock core_clk -cells] {get_full_name $cell}]
foreach port [get_ports {scan_in* scan_out*}] {
    set outside [expr {[chain_clock $port $core_registers] eq "core_clk" ? $core_outside : $l2_outside}]
    if {[get_property $port direction] eq "output"} {
        set_output_delay {*}$outside -max $test_budget $port
        set_output_delay {*}$outside -min 0 $port
    } else {
        set_input_delay {*}$outside -max $test_budget $port
        set_input_delay {*}$outside -min 0 $port
    }
}

# Resets (test modes)
# The tester drives both resets like any other input, and test mode takes them past the synchronizers.
if {$mode ne "func"} {
    set_input_delay {*}$l2_outside -max $test_budget [get_ports l2_rst_n]
    set_input_delay {*}$l2_outside -min 0 [get_ports l2_rst_n]
    set_input_delay {*}$core_outside -max $test_budget [get_ports core_rst_n]
    set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
}

# OPERATION ONLY
# In capture and shift the tester runs both clocks in phase, so paths between the domains are ordinary paths
# there, and the resets are ordinary inputs.
if {$mode eq "func"} {
    # CLOCK CROSSINGS
    # The request FIFO storage and its Gray write pointer cross from core_clk into two-flop synchronizers and a
    # read mux on l2_clk. One core_clk period keeps the pointer bits within one write of each other and the
    # storage settled before the synchronized pointer exposes it.
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks l2_clk]

    # The synchronizers take any arrival order, so the crossing has no hold check.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks l2_clk]

    # The Gray read pointer and the synchronized reset states cross back into two-flop synchronizers on core_clk.
    # One core_clk period keeps the pointer bits within one read of each other.
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks l2_clk] -to [get_clocks core_clk]

    # The synchronizers take any arrival order, so the crossing has no hold check.
    set_false_path -hold -from [get_clocks l2_clk] -to [get_clocks core_clk]

    # ASYNCHRONOUS RESETS
    # Both resets assert asynchronously at the synchronizers of both domains, and release is re-timed there.
    # The bound keeps the assertion spread across the block within one core_clk period, so a register that
    # takes a synchronized state directly may see it one edge before or after another. Registers whose state
    # must agree across an assertion take the late states, one flop on, and so see it at the same edge.
    set_max_delay 1000 -ignore_clock_latency -from [get_ports {l2_rst_n core_rst_n}]

    # Release is re-timed by the synchronizers, so the resets have no removal or hold check.
    set_false_path -hold -from [get_ports {l2_rst_n core_rst_n}]

    # SCAN PORTS IN OPERATION
    # The scan muxes pass functional data and nothing samples scan_out, but the timer still sees the chain ends.
    # Four cycles leave them the room they have in shift once the 3 ns outside budget is taken. The testbench
    # asserts in every functional run that scan_en and test_mode stay low, which makes these paths false there.
    set_multicycle_path -setup 4 -from [get_ports scan_in*]

    # The hold check stays on the launch edge.
    set_multicycle_path -hold 3 -from [get_ports scan_in*]

    # As for scan_in, four cycles to the chain outputs.
    set_multicycle_path -setup 4 -to [get_ports scan_out*]

    # The hold check stays on the launch edge.
    set_multicycle_path -hold 3 -to [get_ports scan_out*]
}
