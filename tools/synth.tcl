set top elder_l2if
set out build/synth
set threads 8
set sdc constraints/elder_l2if.sdc
set margin 60
set parameters {}
set includes {}
set sources {}
foreach word $argv {
    if {![regexp {^(top|out|threads|sdc|margin|param|include)=(.+)$} $word -> key value]} {
        lappend sources $word
    } elseif {$key eq "param"} {
        lappend parameters -parameter $value
    } elseif {$key eq "include"} {
        lappend includes -include $value
    } else {
        set $key $value
    }
}
if {![llength $sources]} {
    error "synth.tcl: no RTL sources given"
}
file mkdir $out
set_thread_count $threads

# LIBRARIES
# Slow corner, all three Vt flavours. Standard cells come first because the first library sets the units (ps, fF).
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}

# The platform's exclusions (fractional drives, scan flops), plus every register cell without a scan twin. The
# flow swaps each DFFHQN for the SDFH of the same drive after the floorplan, and SDFH has QN only.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQ* DHL* DLL*}
read_liberty -dont_use $dont_use {*}$cell_libs
read_liberty $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_128x64.lib

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library {*}[glob $lef_dir/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef] \
    $lef_dir/fakeregfile_64x64.lef $lef_dir/fakeregfile_128x64.lef

# REGISTERS
# Registers keep their RTL names and are never merged or inverted, so that equivalence and the RTL
# comparison of sign-off can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {l2_rst_n core_rst_n}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# DESIGN
read_rtl -top $top {*}$includes {*}$parameters {*}$sources
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $sdc

# The functional ECO adds one gate (about 42 ps at SS) to every store-queue entry's gather term once the clock
# tree is frozen, so paths into the store queue are built with 60 ps to spare. A build with no ECO after it
# passes margin=0.
set store_queue [get_cells u_store_queue.*]
if {![llength $store_queue]} {
    error "synth.tcl: no store-queue registers found"
}
if {$margin > 0} {
    set_path_margin $margin -to $store_queue
}

# Synchronizer stages and clock gates stay as written: no logic is folded into a synchronizer, and a clock gate
# whose enable is constant is still the gate that the scan enable opens.
set clock_gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]
set synchronizers [get_cells -hierarchical {*.stage1_q* *.stage2_q* *.meta_q* *.sync_out*}]
if {![llength $clock_gates] || ![llength $synchronizers]} {
    error "synth.tcl: clock gates or synchronizer stages not found"
}
set_dont_touch $clock_gates
set_dont_touch $synchronizers

# SYNTHESIS
# Synthesis aims exactly at the clock and keeps no margin of its own, so paths get 5% more derate here than
# the constraints give, as room for what placement and routing lose.
set_layout_estimate -figures {derate 0.05}
synthesize -stages $out/stages

write_netlist $out/$top.v
report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cell_usage.txt

# CELL COUNTS
set total 0
set flops 0
set macros 0
set clock_gates 0
array set flavour {R 0 L 0 SL 0}
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    incr total
    if {[regexp {^fakeregfile_} $name]} {
        incr macros
        continue
    }
    if {[regexp {^(DFF|SDF)} $name]} {
        incr flops
    }
    if {[regexp {^ICG} $name]} {
        incr clock_gates
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
        incr flavour($vt)
    }
}

set report [open $out/cell_counts.txt w]
puts $report "cells        $total"
puts $report "flops        $flops"
puts $report "clock_gates  $clock_gates"
puts $report "macros       $macros"
foreach vt {R L SL} {
    puts $report [format "%-12s %d (%.1f%%)" vt_$vt $flavour($vt) [expr {100.0 * $flavour($vt) / max(1, $total - $macros)}]]
}
close $report
