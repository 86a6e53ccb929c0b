# ==========================================================================
# global_place.tcl : port buffers and timing-driven global placement
# ==========================================================================

source flow/common.tcl
load_stage 2_6_scan

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------
# Synthesis buffers go, so that the placer's timing repair starts from
# logic only. buffer_ports skips test_mode and clk_shift, which are held by
# case analysis, so those two get their buffers by hand. clk_ln and clk_mac
# are left to the clock tree.
remove_buffers
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
foreach port {test_mode clk_shift} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $port \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max
report_tns

# --------------------------------------------------------------------------
# Constraint coverage
# --------------------------------------------------------------------------
# An unconstrained endpoint, an unclocked register or a missing port delay
# stops the flow here, before any later stage is judged.
sta::redirect_string_begin
check_setup -verbose
set setup_report [sta::redirect_string_end]
if {[string trim $setup_report] ne ""} {
    puts $setup_report
    utl::error FLW 60 "check_setup is not clean"
}

connect_supplies
save_stage 3_1_global_place
