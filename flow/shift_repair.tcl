# ==========================================================================
# shift_repair.tcl : hold repair in scan shift mode
# ==========================================================================

source flow/common.tcl

# --------------------------------------------------------------------------
# Slow and fast corners, shift constraints
# --------------------------------------------------------------------------
# The other stages time the functional mode. In shift mode every port takes
# the scan budget against the mean arrival at the port registers, and the
# scan paths run between all trees, so hold is repaired here with the shift
# SDC alone. Setup in shift mode has several nanoseconds to spare.
define_corners slow fast
foreach lib $lib_files {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $results_dir/4_3_repair.odb

set ::clock_tree_built 1
read_constraints constraints/bwr_shift.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -min
report_tns

repair_timing -hold -hold_margin 15

# --------------------------------------------------------------------------
# Legalization
# --------------------------------------------------------------------------
detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

save_stage 4_4_shift
