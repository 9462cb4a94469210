# Layout flow settings

# Design inputs
set design_top nbu_top
set netlist_file [expr {[info exists ::env(PNR_NETLIST)] ? $::env(PNR_NETLIST) : "build/synth/nbu_top.v"}]
set other_modes {func_swoff shift}
set sdc_file [expr {[info exists ::env(PNR_SDC)] ? $::env(PNR_SDC) : "constraints/nbu_func.sdc"}]
set results_dir [expr {[info exists ::env(PNR_RESULTS)] ? $::env(PNR_RESULTS) : "build/pnr"}]
set thread_count [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 8}]

# Kit views, slow corner
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour {R L SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_lefs $platform_dir/lef/$master.lef
    lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}
set slow_libs {}
foreach flavour {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
        lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavour}_SS_nldm_*]
    }
}
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Floorplan
set target_utilization 0.53
set aspect_ratio 1.5

# Outline, fixed at RTL freeze from the first full netlist at 53%
set core_rows 628
set core_sites 4710
set core_margin_rows 8
set macro_halo 2.0
set macro_stack_gap 0.192
set tap_distance 25.0
set bank_channel 15.0
set linestore_channel 14.0
set fence_gap 14.0
set east_strip 14.04
set domain_gap 1.08
set min_port_zone 20.0
set pin_script ""

# Switched region
set region_name PD_SW
set region_pattern {^u_region[./]}
set group0_pattern {^u_group0[./]}
set left_store_pattern {^u_leftstore[./]}
set linestore_pattern {^u_linestore[./]}
set clamp_pattern {^u_clamp_}
set always_on_net VDD
set switched_net VDD_SW
set ground_net VSS

# Pins, by edge
set pin_edges {
    left   {eng0_* eng1_* eng2_* eng3_*}
    right  {eng4_* eng5_* eng6_* eng7_*}
    bottom {wb_*}
    top    {ctu_* apb_* pwr_* scan_* clk pclk rst_n presetn}
}
set clock_port clk
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M5 M7}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25

# Power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 pitch 10.8 offset 2.0}
set mesh_width 1.5
set mesh_pitch 10.0
set bump_pitch 50.0
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Scan
set scan_chain_count 16
set scan_flop_pattern {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$}
set sync_first_stage_pattern {(^|[./])stage1_q(_reg)?([^A-Za-z0-9_]|$)}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_leaf_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R
set serpentine_band 10.0

# Clock tree
set scan_order_band 3.0
set macro_trim_balance 0
set synchronized_ports {clk pclk scan_en scan_mode rst_n presetn pwr_sw_iso}
set held_ports {scan_en scan_mode}
set port_delay_cell HB2xp67_ASAP7_75t_R
set port_delay_fanout 8
set port_delay_setup_slack 150.0

# SRAM clock lead at the fast corner
# The lead covers the macros' 50 ps input hold without hold cells, and
# trim buffers take off what overshoots it by more than a step.
set macro_lead_target 50.0
set macro_lead_trim_step 25.0
set macro_lead_limit 45.0

# Repair margins
set slew_margin 15
set cap_margin 10
set routed_setup_margin 3.0
# The routed repair's hold margin is the largest amount by which the flow
# read an end's hold better than sign-off (5.9 ps, runs/correlation-01.rst),
# and 6 ps more that the block leaves for flat timing at the chip level,
# which reads hold inside a block 4 to 6 ps worse than the block alone
# (doc/integration.rst, Clocks).
set routed_hold_spread 5.9
set flat_hold_allowance 6.0
set routed_hold_margin [expr {$routed_hold_spread + $flat_hold_allowance}]
set routed_slew_margin 3.2
set routed_cap_margin 4.6
set shift_hold_margin 4.0
set vt_policy_script ""
set eco_fix_script ""

# Placement
set place_density 0.60
set port_buffer BUFx4_ASAP7_75t_R
set spare_script ""

# Reports
set path_count 10
