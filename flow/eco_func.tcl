# ==========================================================================
# eco_func.tcl : functional-mode ECO on the routed database (setup, slew,
# hold at both corners)
# ==========================================================================

set eco_mode   func
# A later round repairs the other mode where only that one missed.
if {[info exists ::env(ECO_REPAIR_MODE)]} {
    set eco_mode $::env(ECO_REPAIR_MODE)
}
set eco_input  5_3_eco_shift
set eco_output 5_4_eco_func
# The functional repair touches fewer nets; in run r09 it routed
# incrementally. A stop on a pin without access point leads to routing in
# full (flow/eco_route.tcl).
set eco_route_first incremental

# flow/eco_stage.sh runs this script for the repair (eco.tcl), then once
# for each routing attempt (eco_route.tcl, with ECO_ROUTE_ATTEMPT set).
if {[info exists ::env(ECO_ROUTE_ATTEMPT)]} {
    source flow/eco_route.tcl
} else {
    source flow/eco.tcl
}
