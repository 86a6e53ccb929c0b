# ==========================================================================
# eco_setup_repair.tcl : functional repair on extracted parasitics, in
# rounds
# ==========================================================================
# Sourced by eco_setup.tcl (eco_mode func). Like eco.tcl, it reads the
# input's extraction, repairs slew, setup and hold at both corners, moves
# only new and resized cells, removes the wires of every net that they
# touch and saves results/OUTPUT_groute for flow/eco_route.tcl. It differs
# in how the repair sees the nets that it changes.
#
# The resizer times every net on a cell that it resizes or swaps to another
# threshold voltage from the net's Steiner tree, even though the net keeps
# its pins and is routed again along the same guides. In run r11 the
# functional ECO (5_4_eco_func) ended its repair at +30.4 ps of setup on
# that estimate; its extraction read -134.6 ps on 8 endpoints. On the worst
# path, the net of the resized _109549_ (INVx3, six loads 19 um apart)
# was estimated at 13.6 fF and extracted at 27.8 fF, and its stage took
# 131.8 ps against 43.4 ps.
#
# Here, after each round of repair, the nets whose pins are the same as in
# the input get their extracted parasitics back from the input's SPEF
# (flow/spef_keep.py writes a copy with only those nets), and the repair
# runs again on that, until setup meets the margin or the rounds run out.
# Only nets that the repair split or joined (new buffers, swapped pins)
# stay on their estimates.

source flow/common.tcl
source flow/eco_timing.tcl

set eco_setup_rounds 4

eco_read_views
read_db $results_dir/$eco_input.odb
read_spef -corner slow $results_dir/$eco_parasitics.spef
read_spef -corner fast $results_dir/$eco_parasitics.spef
eco_read_timing

eco_report before

# --------------------------------------------------------------------------
# Nets and their pins before the repair
# --------------------------------------------------------------------------
proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "PIN/[$bterm getName]"
    }
    return [lsort $pins]
}

set block [ord::get_db_block]
set eco_masters [dict create]
foreach inst [$block getInsts] {
    dict set eco_masters [$inst getName] [[$inst getMaster] getName]
}
set eco_input_pins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set eco_input_pins [$net getName] [eco_net_pins $net]
    }
}

# The input's extracted parasitics, again, on every net whose pins have not
# changed.
proc eco_restore_parasitics {round} {
    set keep_file $::reports_dir/${::eco_output}_keep.txt
    set spef_file $::reports_dir/${::eco_output}_keep.spef
    set fh [open $keep_file w]
    set kept 0
    set changed 0
    foreach net [$::block getNets] {
        set name [$net getName]
        if {![dict exists $::eco_input_pins $name]} {
            continue
        }
        if {[dict get $::eco_input_pins $name] eq [eco_net_pins $net]} {
            puts $fh $name
            incr kept
        } else {
            incr changed
        }
    }
    close $fh
    puts "ECO round $round: $kept nets keep their pins, $changed changed"
    puts [exec python3 flow/spef_keep.py $::results_dir/$::eco_parasitics.spef $keep_file $spef_file]
    read_spef -corner slow $spef_file
    read_spef -corner fast $spef_file
    file delete $spef_file
}

# --------------------------------------------------------------------------
# Repair in rounds
# --------------------------------------------------------------------------
set_global_routing_layer_adjustment M2-M7 0.25
set_macro_extension 2
global_route -start_incremental
est::set_parasitics_src placement

for {set round 1} {$round <= $eco_setup_rounds} {incr round} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 10
    eco_restore_parasitics $round
    set wns [sta::worst_slack -max]
    puts [format "ECO round %d: setup %.1f ps with the extracted parasitics restored" $round $wns]
    if {$wns >= $eco_setup_margin / 2.0} {
        break
    }
}
# --------------------------------------------------------------------------
# Slew left by repair_design
# --------------------------------------------------------------------------
eco_upsize_slew_drivers

repair_timing -hold -hold_margin $eco_hold_margin
eco_restore_parasitics hold
eco_report repaired

# --------------------------------------------------------------------------
# Legalization of new and resized cells only
# --------------------------------------------------------------------------
set eco_changed {}
set eco_locked {}
foreach inst [$block getInsts] {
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
save_stage ${eco_output}_groute
