# ==========================================================================
# cts_repair.tcl : timing repair with the built clock tree
# ==========================================================================

source flow/common.tcl

# --------------------------------------------------------------------------
# Slow and fast corners
# --------------------------------------------------------------------------
# Hold is repaired at both corners, so the fast libraries are loaded beside
# the slow ones. The SRAM has a typical view only, which serves both.
define_corners slow fast
foreach lib $lib_files {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $results_dir/4_2_cts.odb

set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance

# Scan flops may be resized here, so that a long net out of an x1 flop gets
# a stronger driver rather than a slow edge.
unset_dont_use [get_lib_cells SDFH*]

# Shift paths are timed on the clk_ln tree that carries clk_shift in shift
# mode, so that their hold misses are repaired here too.
unset_case_analysis [get_ports scan_en]

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# repair_design leaves nets held by case analysis alone, and the clock stage
# moved test_mode loads (the root mux's select inverter, the gate clones'
# SE pins), so the test_mode tree is repaired with its case analysis lifted.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 4
repair_timing -hold -hold_margin 15 -max_buffer_percent 15

# --------------------------------------------------------------------------
# Legalization
# --------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -setup

save_stage 4_3_repair
