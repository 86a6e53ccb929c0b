# ==========================================================================
# global_route.tcl : global routing, repair and antenna check
# ==========================================================================

source flow/common.tcl

# --------------------------------------------------------------------------
# Slow and fast corners
# --------------------------------------------------------------------------
define_corners slow fast
foreach lib $lib_files {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $results_dir/4_4_shift.odb

set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
unset_dont_use [get_lib_cells SDFH*]
unset_case_analysis [get_ports scan_en]

# --------------------------------------------------------------------------
# Routing resources
# --------------------------------------------------------------------------
set_global_routing_layer_adjustment M2-M7 0.25
set_macro_extension 2

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------
# The router stops with an error where overflow remains, so no congested
# layout reaches detailed routing.
global_route \
    -congestion_iterations 100 \
    -congestion_report_file $reports_dir/5_1_congestion.rpt \
    -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# --------------------------------------------------------------------------
# Repair on the global routes
# --------------------------------------------------------------------------
# Long nets out of x1 flops reach 540 ps of slew once routed, against the
# cells' 320 ps, and cost up to 90 ps of setup. Slew is repaired with a
# margin, since 31 pins stood up to 54 ps over after routing (run r06).
# Hold is repaired to the 15 ps of the clock tree stage, with no cap on
# buffers: capped at 5% with a 10 ps margin (run r06), 19 to 418 endpoints
# stayed up to 46 ps short after detailed routing. A 20 ps margin reopened
# 8,067 endpoints and stalled the incremental router.
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 15
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 4
repair_timing -hold -hold_margin 15
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/5_1_congestion_repair.rpt
connect_supplies

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -verbose
connect_supplies

save_stage 5_1_grt
