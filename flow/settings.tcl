# DESIGN
set design elder_l2if
set netlist $::env(NETLIST)
set sdc_file $::env(SDC)
set place_dir $::env(PLACE_DIR)
set cts_dir [expr {[info exists ::env(CTS_DIR)] ? $::env(CTS_DIR) : "build/cts"}]
set route_dir [expr {[info exists ::env(ROUTE_DIR)] ? $::env(ROUTE_DIR) : "build/route"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_masters {fakeregfile_64x64 fakeregfile_128x64}
set vt_flavors {RVT LVT SLVT}
set rc_file $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set liberty_releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib
  SIMPLE 211120.lib.gz}
set corners {SS FF}

# TIMING
set slvt_share_max 0.28
set setup_target_ps -56

# FLOORPLAN
set die_width 210.06
set die_height 105.03
set core_margin 1.08
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set target_utilization 0.48

# ECO HOOKS
set eco_hook_nets {u_store_queue.gather_select\[*\]}
set eco_hook_count 64

# MACROS
set sram_halo 1.0
set sram_channel 18.0
set north_srams fakeregfile_64x64
set south_srams fakeregfile_128x64
set sram_orientation R0
set channel_mouth 5.0
set north_row_shift 0       ;# strap steps west of the centre

# PINS
set edge_pin_layers {M4 M6}
set south_pin_layer M5
set pin_edge_margin 3.0
set clock_pin_gap 1.0
set west_north_buses {core_req_data core_req_be core_req_ra core_req_ttype core_req_thread
  core_req_tag core_req_len core_req_wimg core_req_user core_req_endian core_req_hwsync
  core_req_valid core_req_ready}
set west_middle_ports {core_clk core_rst_n}
set west_south_buses {core_ret_stall core_ret_valid core_ret_kind core_ret_tag core_ret_thread
  core_ret_beat core_ret_crit core_ret_ce core_ret_ue core_ret_pass core_ret_data}
set east_north_buses {l2_req_data l2_req_be l2_req_ra l2_req_ttype l2_req_thread l2_req_tag
  l2_req_len l2_req_wimg l2_req_user l2_req_endian l2_req_hwsync l2_req_beat l2_req_valid
  l2_stat_ld_pop l2_stat_st_pop l2_stat_stcx_done l2_stat_stcx_pass l2_stat_sync_ack
  l2_stat_inv_valid l2_stat_inv_addr}
set east_middle_ports {l2_clk l2_rst_n}
set east_south_buses {l2_ret_valid l2_ret_cfg l2_ret_tag l2_ret_beat l2_ret_crit l2_ret_check
  l2_ret_data}
set south_test_ports {scan_en test_mode}

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
set power_layers {M8 M9}
set feedthrough_layer M7
set feedthrough_period 3
set feedthrough_phase 2

# POWER GRID
set rail_width 0.018
set m8_width 0.12
set m8_pitch 10.8
set m8_first_row 11
set m9_width 1.6
set m9_pitch 11.52
set m9_offset 4.7
set sram_pin_margin 0.3
set sram_stack_columns 7

# PLACEMENT
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* TIE*}
set gp_density 0.62
set gp_seed 1
set dp_max_displacement 20
set port_buffer BUFx4_ASAP7_75t_R

# CLOCK TREE
set clock_wire_layer M5
set cts_max_skew 20
set cts_ndr half
set scan_enable_fanout_max 16
set sram_clock l2_clk
set sram_clock_pins {rclk wclk}
set cts_buffers {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set cts_vt SL
set sram_row_sources {north port south root}
set sram_row_buffer BUFx12f_ASAP7_75t_SL
set sram_clock_buffer BUFx6f_ASAP7_75t_SL
set sram_advance_min 45
set port_skew_max 30
set phase_buffer BUFx2_ASAP7_75t_R
set phase_buffers_max 12
set operating_mode func
set test_mode capture
set cts_setup_margin 0
set hold_margin 10
set hold_buffers {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ROUTING
set routing_adjustments {M2-M7 0.25 M4 0.1 M6 0.0}
set critical_nets_percentage 10
set route_setup_margin 0
set fill_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}

# SCAN
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFHQx4 SDFHx4}
set scan_data_out {DFFHQNx1 QN DFFHQNx2 QN DFFHQNx3 QN DFFHQx4 Q}
set sequential_patterns {DFF* SDF* DHL* DLL*}
set reset_sync_flops {DFFASRHQN*}
set reset_sync_names {*reset_sync* *.stage1_q* *.stage2_q*}
set scan_no_tail {*sync*meta* *.meta_q*}
set scan_chains {core_clk 2 l2_clk 14}
set scan_band 2.0

# BUILD VARIANT
# A build other than revision A names a file of its own settings, read last.
if {[info exists ::env(FLOW_OVERLAY)] && $::env(FLOW_OVERLAY) ne ""} {
  source $::env(FLOW_OVERLAY)
}
