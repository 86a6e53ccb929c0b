# ==========================================================================
# eco_timing.tcl : views, corners, constraints and reports of the ECO stages
# ==========================================================================
# Sourced by eco.tcl (repair session) and eco_route.tcl (routing session),
# after flow/common.tcl, with eco_mode, eco_input and eco_output set.

# Margins over the extracted figures. The nets that the ECO changes are
# timed on their global routes until the next extraction, so the margins
# cover that estimate; sign-off's extraction of the result judges them.
set eco_setup_margin 30
set eco_hold_margin  10
set eco_slew_margin  10

# --------------------------------------------------------------------------
# Slow and fast corners
# --------------------------------------------------------------------------
# Reads the slow and fast views, with the gate views in place of the
# platform's sequential views.
proc eco_read_views {} {
    # lib_files names the gate views (flow/common.tcl, use_gate_views).
    define_corners slow fast
    foreach lib $::lib_files {
        read_liberty -corner slow $lib
        read_liberty -corner fast [string map {_SS_ _FF_} $lib]
    }
}

# Constraints of the stage's mode, routing layers and wire values, on the
# loaded database.
proc eco_read_timing {} {
    set ::clock_tree_built 1
    if {$::eco_mode eq "shift"} {
        read_constraints constraints/bwr_shift.sdc
    } else {
        read_constraints
    }
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
        -clock $::min_clock_layer-$::max_routing_layer
    # Signal wires of changed nets, calibrated on extraction. The platform's
    # values read 98.3 fF of wire on the 11 longest nets of the worst path
    # after the first functional ECO of run r09, where extraction found 139.1
    # fF (1.42 times), and that path +99 ps where extraction found -10.2 ps.
    # Routed wire is 1.17 times the placed Steiner length (625,869 against
    # 534,345 um in run r08), which scales the resistance. Unchanged nets
    # keep their extracted parasitics.
    set_wire_rc -signal -resistance [expr {3.23151e-2 * 1.17}] -capacitance [expr {1.73323e-1 * 1.42}]
    unset_dont_use [get_lib_cells SDFH*]
}

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
proc eco_count_below {side limit} {
    # Endpoints whose slack lies below limit (ps), from a report of every
    # endpoint below it.
    set file $::reports_dir/${::eco_output}_endpoints.rpt
    report_checks -path_delay $side -slack_max [expr {$limit - 0.001}] \
        -group_path_count 1000000 -endpoint_path_count 1 -format end > $file
    set count 0
    set fh [open $file]
    while {[gets $fh line] >= 0} {
        if {[regexp {\((MET|VIOLATED)\)\s*$} $line]} {
            incr count
        }
    }
    close $fh
    return $count
}

proc eco_report {label} {
    puts "ECO $label: mode $::eco_mode"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    puts "ECO $label: setup endpoints below 0 ps: [sta::endpoint_violation_count max]"
    puts "ECO $label: hold endpoints below 0 ps: [sta::endpoint_violation_count min]"
    puts "ECO $label: hold endpoints below $::eco_hold_margin ps: [eco_count_below min $::eco_hold_margin]"
    report_check_types -max_slew -max_capacitance -violators
}
