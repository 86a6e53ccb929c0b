# ==========================================================================
# eco_vt.tcl : slew and load misses mended by threshold-voltage swaps,
# without routing
# ==========================================================================
# Each routing in full lays some nets anew, and a few come out longer than
# before. In run r11, try t5, 5_5_eco_setup's routing in full left
# u_ffe.g_group[3].g_lane[1].u_lane.y[7]$_SDFF_PN0_/D at 350.2 ps of slew
# (limit 320) on its extraction, a net that its repair had left under the
# limit less the 10% margin. This stage reads that extraction and gives the
# driver of each pin over the slew limit less 5%, or over its load limit,
# the SLVT cell of the same function and drive. The kit's L, R and SL cells
# share their layout, so the routing stays as it is and the extraction
# still holds. flow/eco_stage.sh then judges both modes on the same
# parasitics, and a later round swaps in the mode that missed.

set eco_mode   func
if {[info exists ::env(ECO_REPAIR_MODE)]} {
    set eco_mode $::env(ECO_REPAIR_MODE)
}
set eco_input  5_5_eco_setup
set eco_output 5_6_eco_vt

source flow/common.tcl
source flow/eco_timing.tcl

eco_read_views
read_db $results_dir/$eco_input.odb
read_spef -corner slow $results_dir/$eco_parasitics.spef
read_spef -corner fast $results_dir/$eco_parasitics.spef
eco_read_timing
eco_report before

set eco_vt_slew_limit 320.0
set eco_vt_margin 5

proc eco_vt_pins {} {
    set file $::reports_dir/${::eco_output}_violators.rpt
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

set_max_transition [expr {$eco_vt_slew_limit * (1.0 - $eco_vt_margin / 100.0)}] [current_design]
set swapped 0
foreach pin [eco_vt_pins] {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    if {[llength $driver] != 1} {
        utl::error FLW 90 "$pin: no single driver pin"
    }
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> head vt]} {
        utl::error FLW 91 "$pin: driver [get_full_name $inst] ($master) has no threshold-voltage variant"
    }
    if {$vt eq "SL"} {
        utl::error FLW 92 "$pin: driver [get_full_name $inst] is SLVT already"
    }
    replace_cell $inst ${head}SL
    incr swapped
    puts "ECO VT: $pin, driver [get_full_name $inst] $master -> ${head}SL"
}
set left [llength [eco_vt_pins]]
set_max_transition $eco_vt_slew_limit [current_design]
puts "ECO VT: $swapped drivers swapped, $left pins still over the limits less the margin"
eco_report after
save_stage $eco_output
