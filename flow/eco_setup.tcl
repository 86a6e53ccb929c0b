# ==========================================================================
# eco_setup.tcl : functional-mode ECO on the extracted result of the
# functional ECO, with extracted parasitics on the nets that the repair
# resizes (slew, setup, hold at both corners)
# ==========================================================================

set eco_mode   func
set eco_input  5_4_eco_func
set eco_output 5_5_eco_setup
# Few nets change; a stop on a pin without access point leads to routing
# in full (flow/eco_route.tcl).
set eco_route_first incremental

# flow/eco_stage.sh runs this script for the repair (eco_setup_repair.tcl),
# then once for each routing attempt (eco_route.tcl, with ECO_ROUTE_ATTEMPT
# set).
if {[info exists ::env(ECO_ROUTE_ATTEMPT)]} {
    source flow/eco_route.tcl
} else {
    source flow/eco_setup_repair.tcl
}
