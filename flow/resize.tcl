# ==========================================================================
# resize.tcl : electrical and setup repair before the clock tree
# ==========================================================================

source flow/common.tcl
load_stage 3_1_global_place

estimate_parasitics -placement

# --------------------------------------------------------------------------
# Slew, capacitance and fanout
# --------------------------------------------------------------------------
# repair_design leaves nets held by case analysis alone, so the scan enable
# and test mode trees are buffered with the case analysis lifted.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout

# --------------------------------------------------------------------------
# Setup
# --------------------------------------------------------------------------
# Clocks are ideal until the tree is built; hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
report_worst_slack -max
report_tns

connect_supplies
save_stage 3_2_resize
