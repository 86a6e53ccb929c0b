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
# The first attempt routes only the nets that the repair touched. On run
# r16's layout the repair changed 65 cells and 117 nets, and routing every
# signal net again had run 1 h 34 min, through two passes of the router,
# when the run was stopped; on run r10's layout the repair touched
# about 1,300 nets, and routed incrementally it stopped on a pin without
# access point (DRT-1231) in each of six attempts. A stop on DRT-1231 now
# leads to attempts that route every net again (flow/eco_route.tcl,
# flow/eco_stage.sh), and the judge reads the extraction of whichever
# attempt routed.
set eco_route_first incremental

# flow/eco_stage.sh runs this script for the repair (eco.tcl), then once
# for each routing attempt (eco_route.tcl, with ECO_ROUTE_ATTEMPT set).
if {[info exists ::env(ECO_ROUTE_ATTEMPT)]} {
    source flow/eco_route.tcl
} else {
    source flow/eco.tcl
}
