# ==========================================================================
# views_layout.tcl : netlist, LEF abstract and SPEF of the routed block
# ==========================================================================

source flow/settings.tcl
set_thread_count $thread_count

set database  $::env(VIEWS_DB)
set views_dir $::env(VIEWS_DIR)
set work_dir  $::env(VIEWS_WORK)
set corners   {SS TT FF}

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------
# Fillers and taps have no timing view, so the netlist leaves them out.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set types [lmap mterm [$master getMTerms] {$mterm getSigType}]
        if {"SIGNAL" ni $types && "CLOCK" ni $types} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $views_dir/bwr.v

# --------------------------------------------------------------------------
# LEF abstract
# --------------------------------------------------------------------------
# write_abstract_lef gives the outline, the pins and one obstruction per
# occupied layer. That obstruction also covers the pins, the implant layers
# and only the bounding box of the shapes, so the OBS section is written
# again here from the die and the pin shapes.
set raw_lef $work_dir/bwr_raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

set die        [$block getDieArea]
set die_box    [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set power_layer M9
set top_signal  M8

set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
}
set obstructed [lrange $routing_layers 0 [lsearch $routing_layers $top_signal]]

# Pin shapes by layer, signal and supply apart
set signal_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]]
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                dict lappend supply_pins $layer $shape
            } else {
                dict lappend signal_pins $layer $shape
            }
        }
    }
}

foreach layer [dict keys $signal_pins] {
    if {$layer ni $obstructed} {
        utl::error FLW 60 "signal pins on $layer, above the obstructed layers"
    }
}
if {[dict keys $supply_pins] ne [list $power_layer]} {
    utl::error FLW 61 "supply pins on [dict keys $supply_pins], expected $power_layer only"
}

# A signal layer with pins is obstructed everywhere except a notch around
# each pin, one minimum spacing wide, so that the top's router can reach it.
proc notched {layer pins} {
    lassign $::die_box x0 y0 x1 y1
    set space [[$::tech findLayer $layer] getSpacing]
    set west_x $x0
    set east_x $x1
    set west {}
    set east {}
    foreach pin $pins {
        lassign $pin px0 py0 px1 py1 name
        set notch [list [expr {$py0 - $space}] [expr {$py1 + $space}]]
        if {$px0 == $x0} {
            set west_x [expr {max($west_x, $px1 + $space)}]
            lappend west $notch
        } elseif {$px1 == $x1} {
            set east_x [expr {min($east_x, $px0 - $space)}]
            lappend east $notch
        } else {
            utl::error FLW 62 "pin $name on $layer at ([um $px0], [um $py0]) is not on the west or east edge"
        }
    }
    set rects [list [list $west_x $y0 $east_x $y1]]
    foreach {edge_x0 edge_x1 notches} [list $x0 $west_x $west $east_x $x1 $east] {
        set bottom $y0
        foreach notch [lsort -real -index 0 $notches] {
            lassign $notch low high
            if {$low > $bottom} {
                lappend rects [list $edge_x0 $bottom $edge_x1 $low]
            }
            set bottom [expr {max($bottom, $high)}]
        }
        if {$bottom < $y1} {
            lappend rects [list $edge_x0 $bottom $edge_x1 $y1]
        }
    }
    return $rects
}

# The power layer holds the upright straps only: the gaps between them and
# the ends beyond them are obstructed.
proc between_straps {straps} {
    lassign $::die_box x0 y0 x1 y1
    set rects {}
    set left $x0
    foreach strap [lsort -real -index 0 $straps] {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx0 > $left} {
            lappend rects [list $left $y0 $sx0 $y1]
        }
        if {$sy0 > $y0} {
            lappend rects [list $sx0 $y0 $sx1 $sy0]
        }
        if {$sy1 < $y1} {
            lappend rects [list $sx0 $sy1 $sx1 $y1]
        }
        set left [expr {max($left, $sx1)}]
    }
    if {$left < $x1} {
        lappend rects [list $left $y0 $x1 $y1]
    }
    return $rects
}

set obs "  OBS\n"
foreach layer $obstructed {
    if {[dict exists $signal_pins $layer]} {
        set rects [notched $layer [dict get $signal_pins $layer]]
    } else {
        set rects [list $die_box]
    }
    append obs "    LAYER $layer ;\n"
    foreach rect $rects {
        append obs "      RECT [join [lmap value $rect {um $value}]] ;\n"
    }
}
append obs "    LAYER $power_layer ;\n"
foreach rect [between_straps [dict get $supply_pins $power_layer]] {
    append obs "      RECT [join [lmap value $rect {um $value}]] ;\n"
}
append obs "  END\n"

# Copies stack north to south, so the block may also be placed mirrored
# about the x axis.
set source [open $raw_lef]
set text   [read $source]
close $source
set obs_at [string first "\n  OBS\n" $text]
set end_at [string first "\nEND bwr\n" $text]
if {$obs_at < 0 || $end_at < $obs_at} {
    utl::error FLW 63 "no OBS section in $raw_lef"
}
set head [string range $text 0 $obs_at]
set tail [string range $text $end_at+1 end]
if {![regsub {\n  CLASS BLOCK ;\n} $head "\n  CLASS BLOCK ;\n  SYMMETRY X ;\n" head]} {
    utl::error FLW 64 "no CLASS BLOCK in $raw_lef"
}
set lef [open $views_dir/bwr.lef w]
puts -nonewline $lef "$head$obs$tail"
close $lef

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------
# The technology LEF gives the cuts no resistance. The platform's RC script
# has them in kohm for the placement estimate, and the extractor takes them
# from the cut layers in ohm.
set rc_script [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_script] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kohm]} {
        [$tech findLayer $via] setResistance [expr {$kohm * 1000.0}]
    }
}
close $rc_script

# The kit has one set of extraction rules, so every corner's SPEF holds the
# same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $corners {
    write_spef $views_dir/bwr_$corner.spef
}
