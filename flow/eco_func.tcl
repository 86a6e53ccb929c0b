# ==========================================================================
# eco_func.tcl : functional-mode ECO on the routed database (setup, slew,
# hold at both corners)
# ==========================================================================

set eco_mode   func
set eco_input  5_3_eco_shift
set eco_output 5_4_eco_func
source flow/eco.tcl
