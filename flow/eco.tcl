# ==========================================================================
# eco.tcl : timing ECO on the detailed routing, in one mode
# ==========================================================================
# Sourced by eco_func.tcl and eco_shift.tcl, which set eco_mode, eco_input
# and eco_output. The input's parasitics come from extract.tcl (OpenRCX
# with the platform's rules, as sign-off extracts), so the repair sees the
# slack, slew and hold of the layout rather than the global-route estimate,
# which read setup 45 ps better than extraction in run r08. Only new and
# resized cells move; the wires of every net that they touch are removed
# and routed again, from incremental global routing.

source flow/common.tcl

# Margins over the extracted figures. The nets that the ECO changes are
# timed on their global routes until the next extraction, so the margins
# cover that estimate; sign-off's extraction of the result judges them.
set eco_setup_margin 30
set eco_hold_margin  10
set eco_slew_margin  10

# --------------------------------------------------------------------------
# Clock gate views
# --------------------------------------------------------------------------
# The ICG cells' CLK to GCLK arcs hold a when condition, ENA or SE. With SE
# held at 1 by case analysis, as in shift mode, OpenSTA then passes no
# clock edge through the gate, and the registers behind every gate go
# untimed: run r08's shift-mode repair saw 6 ps of hold to mend where
# sign-off, which times them, found 41 ps on 85 endpoints. The ECO reads a
# copy of the sequential views, made here in the build folder, whose ICG
# timing arcs have no when condition. A view in which no such condition is
# found stops the stage.
proc eco_gate_library {source target} {
    set in [open $source]
    set text [read $in]
    close $in
    set out [open $target w]
    set depth 0
    set timing_depth -1
    set dropped 0
    foreach line [split $text "\n"] {
        if {$timing_depth < 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
            set timing_depth $depth
        }
        if {$timing_depth >= 0
            && [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$} $line]} {
            incr dropped
            continue
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$timing_depth >= 0 && $depth <= $timing_depth} {
            set timing_depth -1
        }
        puts $out $line
    }
    close $out
    if {$dropped == 0} {
        utl::error FLW 60 "$source: no ICG timing arc with a when condition"
    }
    puts "ECO: $target drops $dropped ICG arc conditions"
}

file mkdir $build_dir/lib
set gate_lib_files {}
foreach lib $lib_files {
    if {[string match *_SEQ_* [file tail $lib]]} {
        set target $build_dir/lib/[file tail $lib]
        eco_gate_library $lib $target
        lappend gate_lib_files $target
        set target [string map {_SS_ _FF_} $target]
        eco_gate_library [string map {_SS_ _FF_} $lib] $target
    } else {
        lappend gate_lib_files $lib
    }
}
set lib_files $gate_lib_files

# --------------------------------------------------------------------------
# Slow and fast corners, routed database, extraction
# --------------------------------------------------------------------------
define_corners slow fast
foreach lib $lib_files {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $results_dir/$eco_input.odb

# The parasitics of the input, extracted in a session of their own.
read_spef -corner slow $results_dir/$eco_input.spef
read_spef -corner fast $results_dir/$eco_input.spef

set ::clock_tree_built 1
if {$eco_mode eq "shift"} {
    read_constraints constraints/bwr_shift.sdc
} else {
    read_constraints
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance

# Signal wires of changed nets, calibrated on extraction. The platform's
# values (0.0323 kohm and 0.173 fF per um) read 98.3 fF of wire on the 11
# longest nets of the worst path after the first functional ECO of run
# r09, where extraction found 139.1 fF (1.42 times), and that path +99 ps
# where extraction found -10.2 ps. Routed wire is 1.17 times the placed
# Steiner length (625,869 against 534,345 um in run r08), which scales the
# resistance.
set_wire_rc -signal -resistance [expr {3.23151e-2 * 1.17}] -capacitance [expr {1.73323e-1 * 1.42}]
unset_dont_use [get_lib_cells SDFH*]

# --------------------------------------------------------------------------
# Figures before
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
eco_report before

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
# The cells and their masters before the repair: cells that keep both are
# locked in place for legalization.
set eco_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set eco_masters [$inst getName] [[$inst getMaster] getName]
}

set_global_routing_layer_adjustment M2-M7 0.25
set_macro_extension 2
global_route -start_incremental

# Nets that the repair changes are estimated from their Steiner trees with
# the platform's wire values; the others keep their extracted parasitics.
# With no source named, changed nets took wire-load models, which gave
# nothing for the wire: the first functional ECO of run r09 read +15 ps of
# setup and extraction found -32.9 ps; with the platform's wire values it
# read +30.6 ps and extraction found -10.2 ps. With the global-route source,
# the repair stopped at a net whose guides reach one of its two pins
# (RSZ-0074).
est::set_parasitics_src placement

if {$eco_mode eq "func"} {
    repair_design -slew_margin $eco_slew_margin
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 10
    repair_timing -hold -hold_margin $eco_hold_margin
} else {
    # Setup in shift mode has several nanoseconds to spare.
    repair_timing -hold -hold_margin $eco_hold_margin
}

# --------------------------------------------------------------------------
# Legalization of new and resized cells only
# --------------------------------------------------------------------------
set eco_changed {}
set eco_locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_masters $name]
        && [dict get $eco_masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend eco_locked $inst
        }
    } else {
        lappend eco_changed $inst
    }
}
puts "ECO: [llength $eco_changed] new or resized cells"
detailed_placement
foreach inst $eco_locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net on a new or resized cell loses its wires and is routed again.
set eco_nets [dict create]
foreach inst $eco_changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set eco_nets [$net getName] $net
        }
    }
}
set destroyed 0
dict for {name net} $eco_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "ECO: [dict size $eco_nets] nets touched, $destroyed wires removed"

global_route -end_incremental -congestion_report_file $reports_dir/${eco_output}_congestion.rpt
connect_supplies

# --------------------------------------------------------------------------
# Detailed routing of the changed nets
# --------------------------------------------------------------------------
# Run r10 stopped here on a pin without access point (DRT-1231) in the
# third pass. Routing again in the same session, after freeing the nets
# around the pin, does not serve: each new routing began with more markers
# (785, 1,211, 1,596, 1,985 after the first pass) and the fourth ended with
# DRT-0206 (checkConnectivity). A retry needs a new session from a saved
# database.
detailed_route \
    -output_drc $reports_dir/${eco_output}_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
connect_supplies
save_stage $eco_output

# --------------------------------------------------------------------------
# Figures after, on a new extraction of the saved database
# --------------------------------------------------------------------------
source flow/extract.tcl
extract_routed $reports_dir/${eco_output}_after.spef
read_spef -corner slow $reports_dir/${eco_output}_after.spef
read_spef -corner fast $reports_dir/${eco_output}_after.spef
eco_report after
file delete $reports_dir/${eco_output}_after.spef
