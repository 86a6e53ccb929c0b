# ==========================================================================
# eco_shift.tcl : shift-mode ECO on the routed database (hold at both
# corners, with the shift constraints)
# ==========================================================================

set eco_mode   shift
# A later round repairs the other mode where only that one missed.
if {[info exists ::env(ECO_REPAIR_MODE)]} {
    set eco_mode $::env(ECO_REPAIR_MODE)
}
set eco_input  5_2_route
set eco_output 5_3_eco_shift
# The shift-mode repair touches about 1,300 nets; routed incrementally on
# run r10's layout it stopped on a pin without access point in each of six
# attempts (flow/eco_route.tcl), so its first round routes every net again.
set eco_route_first full

# flow/eco_stage.sh runs this script for the repair (eco.tcl), then once
# for each routing attempt (eco_route.tcl, with ECO_ROUTE_ATTEMPT set).
if {[info exists ::env(ECO_ROUTE_ATTEMPT)]} {
    source flow/eco_route.tcl
} else {
    source flow/eco.tcl
}
