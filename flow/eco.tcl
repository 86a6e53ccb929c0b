# ==========================================================================
# eco.tcl : timing ECO on the detailed routing, in one mode
# ==========================================================================
# Sourced by the stage scripts, which set eco_mode, eco_input and
# eco_output; flow/eco_stage.sh names another input and mode in later
# rounds (eco_timing.tcl). The input's parasitics come from extract.tcl
# (OpenRCX with the platform's rules, as sign-off extracts), so the repair
# sees the slack, slew and hold of the layout rather than the global-route
# estimate, which read setup 45 ps better than extraction in run r08. Only
# new and resized cells move; the wires of every net that they touch are
# removed and routed again, from incremental global routing.
#
# This session repairs and global-routes, and saves results/OUTPUT_groute
# for detailed routing, which runs in sessions of its own
# (flow/eco_route.tcl, driven by flow/eco_stage.sh).

source flow/common.tcl

source flow/eco_timing.tcl

# --------------------------------------------------------------------------
# Routed database and its extraction
# --------------------------------------------------------------------------
eco_read_views
read_db $results_dir/$eco_input.odb

# The parasitics of the input, extracted in a session of their own.
read_spef -corner slow $results_dir/$eco_parasitics.spef
read_spef -corner fast $results_dir/$eco_parasitics.spef
eco_read_timing

# --------------------------------------------------------------------------
# Figures before
# --------------------------------------------------------------------------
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

# Shift-mode slew is repaired too: a clean rebuild's shift stage read 17
# pins over the slew limit on its extraction (376.3 ps at
# u_wander_restore.u_delay_line.stage_word[116]$_DFF_P_/D), and the stage
# had repaired hold only. Setup in shift mode has several nanoseconds to
# spare.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
if {$eco_mode eq "func"} {
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 10
}
eco_upsize_slew_drivers
repair_timing -hold -hold_margin $eco_hold_margin
eco_report repaired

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
# Database for detailed routing
# --------------------------------------------------------------------------
# Run r10 stopped in detailed routing here on a pin without access point
# (DRT-1231) in the third pass. Routing again in the same session, after
# freeing the nets around the pin, does not serve: each new routing began
# with more markers (785, 1,211, 1,596, 1,985 after the first pass) and the
# fourth ended with DRT-0206 (checkConnectivity). So the routing starts
# from this database in a session of its own, which a stop leaves unchanged
# for the next attempt.
save_stage ${eco_output}_groute
