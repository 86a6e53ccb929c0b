# ==========================================================================
# eco_timing.tcl : views, corners, constraints and reports of the ECO stages
# ==========================================================================
# Sourced by the repair, routing and judge sessions of the ECO stages,
# after flow/common.tcl, with eco_mode and eco_output set.

if {$eco_mode ni {func shift}} {
    utl::error FLW 102 "eco_mode must be func or shift, not '$eco_mode'"
}

# --------------------------------------------------------------------------
# Margins
# --------------------------------------------------------------------------
# Margins over the extracted figures. The nets that the ECO changes are
# timed on their Steiner estimates until the next extraction, and a routing
# in full lays every signal net anew, so the margins cover both; the judge
# step reads the stage's own extraction against the targets themselves.
#
# Run r11's shift stage ended its repair at +10.0 ps of shift hold, and the
# judge read +7.2 ps on its extraction at the fast corner, within the 10 ps
# margin: 1.0 ps went to the routing in full (+9.0 ps with both corners
# loaded, as in the repair) and 1.8 ps to the port budgets' reference
# register, which a session of one corner chooses otherwise (eco_judge.tcl).
# A clean rebuild of the same stage read -9.4 ps on 54 endpoints, beside
# slews of up to 376 ps that the stage did not repair then; a later round
# mends such a miss on the extraction. A shift repair at a 20 ps margin on
# r11's extraction of 5_3 lifted 8,541 endpoints with 8,227 new or resized
# cells (area +3.0%), so the margin stays at 10 ps in both modes. Shift-mode
# slew rose by up to 11.0 ps (3.3%) in r11's routing in full of that stage
# (_127854_/A, 330.5 to 341.5 ps), within the 10% slew margin; r11's routing
# in full of 5_5_eco_setup took one pin from under 288 ps to 350.2 ps, which
# 5_6_eco_vt mends. Functional hold moved by 0.1 ps at most in r11's 5_4 and
# 5_5 routings.
set eco_setup_margin 30
set eco_hold_margin  10
set eco_slew_margin  10
# Load margin (%) under each driver's Liberty limit. Run r11's first
# sign-off failed on one pin at the fast corner, _109322_/Y at 23.38 fF
# (limit 23.04), which a repair without a load margin had left under its
# limit before the routing in full.
set eco_cap_margin   10

# --------------------------------------------------------------------------
# Round input
# --------------------------------------------------------------------------
# flow/eco_stage.sh names each round's database and parasitics: the
# stage's input in the first round, and the routed result of the round
# before, with its own extraction, in each later one.
if {[info exists ::env(ECO_REPAIR_INPUT)]} {
    set eco_input $::env(ECO_REPAIR_INPUT)
}
if {[info exists ::env(ECO_REPAIR_PARASITICS)]} {
    set eco_parasitics $::env(ECO_REPAIR_PARASITICS)
} elseif {[info exists eco_input]} {
    set eco_parasitics $eco_input
}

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
# Slew left by repair_design
# --------------------------------------------------------------------------
# In run r11, repair_design found one slew miss in each round of
# 5_5_eco_setup and left it: hold17903/A read 321.3 ps at SS (limit 320),
# behind the INVx1 _113103_ and 28 um of wire into an SRAM write-data
# input, and sign-off failed on it. In shift mode it left the same pin at
# 326.5 ps on r11's 5_3_eco_shift. Every pin over the limit less the slew
# margin, or over its load limit, gets its driver replaced by the next
# stronger cell of the same family, at most three times.
set eco_slew_limit 320.0
proc eco_slew_pins {} {
    set file $::reports_dir/${::eco_output}_slew.rpt
    report_check_types -max_slew -max_capacitance -violators > $file
    set pins {}
    set fh [open $file]
    while {[gets $fh line] >= 0} {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $fh
    return $pins
}
proc eco_stronger_master {name} {
    if {![regexp {^(.*x)([0-9]+)(f?_ASAP7_75t_[A-Z]+)$} $name -> head drive tail]} {
        return ""
    }
    for {set next [expr {$drive + 1}]} {$next <= 16} {incr next} {
        set candidate $head$next$tail
        if {[[ord::get_db] findMaster $candidate] ne "NULL"} {
            return $candidate
        }
    }
    return ""
}
proc eco_upsize_slew_drivers {} {
    set_max_transition [expr {$::eco_slew_limit * (1.0 - $::eco_slew_margin / 100.0)}] [current_design]
    for {set pass 1} {$pass <= 3} {incr pass} {
        set pins [eco_slew_pins]
        puts "ECO slew pass $pass: [llength $pins] pins over [expr {$::eco_slew_limit * (1.0 - $::eco_slew_margin / 100.0)}] ps or their load limit"
        if {[llength $pins] == 0} {
            break
        }
        set done [dict create]
        foreach pin $pins {
            set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
            if {[llength $driver] != 1} {
                utl::warn FLW 80 "slew at $pin: no single driver pin"
                continue
            }
            set inst [get_cells -of_objects $driver]
            set name [get_full_name $inst]
            if {[dict exists $done $name]} {
                continue
            }
            dict set done $name 1
            set master [get_property $inst ref_name]
            set stronger [eco_stronger_master $master]
            if {$stronger eq ""} {
                utl::warn FLW 81 "slew at $pin: no stronger cell for $name ($master)"
                continue
            }
            replace_cell $inst $stronger
            puts "ECO slew pass $pass: $pin, driver $name $master -> $stronger"
        }
    }
    set_max_transition $::eco_slew_limit [current_design]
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
    puts "ECO $label: worst setup endpoints"
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
    puts "ECO $label: worst hold endpoints"
    report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
    report_check_types -max_slew -max_capacitance -violators
}
