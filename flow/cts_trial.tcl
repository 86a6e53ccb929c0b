# ==========================================================================
# cts_trial.tcl : stock clock tree on the placed strip, for latency
# ==========================================================================

# A measurement stage ahead of the project's own trunk: the stock builder
# on the placed database shows the insertion delay and skew that the trunk
# has to beat. Its database is not used by later stages.

source flow/common.tcl
load_stage 3_3_place

# --------------------------------------------------------------------------
# Clock wires
# --------------------------------------------------------------------------
# M5 has 19 ohm/um against the platform's clock estimate of 51.
set_wire_rc -clock -layer M5

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------
clock_tree_synthesis \
    -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
    -root_buf BUFx12f_ASAP7_75t_L \
    -sink_clustering_enable
detailed_placement
connect_supplies

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report $reports_dir/4_cts_trial.rpt
sta::redirect_file_begin $report
report_clock_skew -setup
report_clock_skew -hold
report_clock_min_period
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min_max -group_path_count 3
sta::redirect_file_end

save_stage 4_1_cts_trial
