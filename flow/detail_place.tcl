# ==========================================================================
# detail_place.tcl : legal placement
# ==========================================================================

source flow/common.tcl
load_stage 3_2_resize

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

connect_supplies
save_stage 3_3_place
