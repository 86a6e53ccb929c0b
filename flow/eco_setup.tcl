# ==========================================================================
# eco_setup.tcl : functional-mode ECO on the extracted result of the
# functional ECO, with extracted parasitics on the nets that the repair
# resizes (slew, setup, hold at both corners)
# ==========================================================================

set eco_mode   func
# A later round repairs the other mode where only that one missed.
if {[info exists ::env(ECO_REPAIR_MODE)]} {
    set eco_mode $::env(ECO_REPAIR_MODE)
}
set eco_input  5_4_eco_func
set eco_output 5_5_eco_setup
# Few nets change, but in run r11 the incremental routing of this stage
# stopped on a pin without access point (DRT-1231) in its fourth pass, on a
# net that it had not touched, and the routing in full that followed ended
# clean with setup +26.9 ps and hold +8.2 ps on its extraction. So its
# first round routes in full (flow/eco_route.tcl).
set eco_route_first full

# flow/eco_stage.sh runs this script for the repair (eco_setup_repair.tcl,
# or eco.tcl in a shift-mode round), then once for each routing attempt
# (eco_route.tcl, with ECO_ROUTE_ATTEMPT set).
if {[info exists ::env(ECO_ROUTE_ATTEMPT)]} {
    source flow/eco_route.tcl
} elseif {$eco_mode eq "shift"} {
    source flow/eco.tcl
} else {
    source flow/eco_setup_repair.tcl
}
