# ==========================================================================
# settings.tcl : floorplan and placement settings for every stage
# ==========================================================================

set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set build_dir     [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set results_dir   $build_dir/results
set reports_dir   $build_dir/reports
set thread_count  [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
set target_utilization  0.54
set frozen_row_count    306
set core_aspect         5.0
set row_height          0.270
set site_width          0.054
set core_margin_y       0.540
set core_margin_x       [expr {$core_aspect * $core_margin_y}]

# --------------------------------------------------------------------------
# Macro row
# --------------------------------------------------------------------------
set sram_master         fakeregfile_128x64
set macro_channel       7.020
set macro_halo          1.080
set macro_row_start     0.105
set mouth_depth         5.400
set mouth_rise          1.080

# Level-record SRAMs sit under the estimator, west of the delay line.
set record_pattern      {*u_wander.*}
set delay_line_pattern  {*u_delay_line.*}

# --------------------------------------------------------------------------
# Clock regions
# --------------------------------------------------------------------------
# Region A ends at the macro row's west channel. These are the east edge of
# region B in the band and the west edge of region D, in um.
set region_bc_x         150.0
set region_cd_x         368.0
set region_net_limit    64

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
set pin_layers          {M4 M6}
set west_pin_patterns   {adc_* vga_* clk_ln clk_shift rst_ln_n test_mode scan_en scan_in*}
set east_pin_patterns   {fec_* axi_* mac_* clk_mac rst_mac_n cfg_sync scan_out*}

# --------------------------------------------------------------------------
# Routing and placement
# --------------------------------------------------------------------------
set min_routing_layer   M2
set max_routing_layer   M7
set min_clock_layer     M4

# Clock wire estimate in kohm/um and fF/um: trees at the values that long M6
# wires of run r07 extracted to, and the trunk at the value that makes each
# extracted trunk segment of run r07 read within 2 ps; doc/plan.rst section
# 10 gives the calibration.
# Signal wires: on run r11's routed database (5_5_eco_setup) the estimate
# at the platform's values (0.0323 kohm and 0.173 fF per um) read setup
# +13.2 ps where its extraction read +22.3 ps, and the ECO stages' values
# for changed nets (1.17 and 1.42 times those) read -193.2 ps, so every
# stage before routing keeps the platform's values.
set signal_wire_resistance  3.23151e-2
set signal_wire_capacitance 1.73323e-1
set clock_wire_resistance  1.33e-2
set clock_wire_capacitance 0.190
set trunk_wire_capacitance 0.157
set place_density       0.62
set tap_distance        25

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
# Synchronizer stages stay plain flops, so that no scan mux sits on a
# crossing: the two stages of every sync_bit (instances named *_to_*, whose
# second stage takes the name of its output) and both stages of every
# reset_sync, which have an asynchronous preset and no scan version.
set synchronizer_patterns {*_to_*.first_stage* *_to_*.data_out* *_reset_sync.*}
set scan_swap_map {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

# Chains of the stitch stage; the rank orders the clock trees along a chain.
set scan_chain_count    16
set scan_chain_limit    1000
set scan_lockup_master  DLLx1_ASAP7_75t_L
set scan_out_buffer     BUFx4_ASAP7_75t_L
set scan_tree_rank {
    clk_free      0
    clk_a         0
    clk_b         0
    clk_c         0
    clk_d         0
    clk_cfg       1
    clk_mac_root  2
}
