# ==========================================================================
# eco_shift.tcl : shift-mode ECO on the routed database (hold at both
# corners, with the shift constraints)
# ==========================================================================

set eco_mode   shift
set eco_input  5_2_route
set eco_output 5_3_eco_shift
# flow/eco_stage.sh runs this script for the repair (eco.tcl), then once
# for each routing attempt (eco_route.tcl, with ECO_ROUTE_ATTEMPT set).
if {[info exists ::env(ECO_ROUTE_ATTEMPT)]} {
    source flow/eco_route.tcl
} else {
    source flow/eco.tcl
}
