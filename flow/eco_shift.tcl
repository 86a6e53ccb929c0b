# ==========================================================================
# eco_shift.tcl : shift-mode ECO on the routed database (hold at both
# corners, with the shift constraints)
# ==========================================================================

set eco_mode   shift
set eco_input  5_2_route
set eco_output 5_3_eco_shift
source flow/eco.tcl
