# ==========================================================================
# hold_buffers.tcl : hold buffers of the final database by path class
# ==========================================================================

source flow/settings.tcl
set database [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "$results_dir/6_final.odb"}]
if {![file exists $database]} {
    puts "missing database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Endpoints below each hold buffer
# --------------------------------------------------------------------------
# A hold buffer is named holdN by the repair stages. Its class is that of
# the pins it finally drives, through any further hold buffers: a scan
# input, a flop's data or enable input, an SRAM input, a clock gate's
# enable, an output port, or other logic.
proc classify {iterm} {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    set name   [$master getName]
    if {[$master getType] eq "BLOCK"} {
        return sram
    }
    if {[string match ICG* $name]} {
        return gate_enable
    }
    if {[regexp {^(SDFH|DFF|DLL)} $name]} {
        return [expr {$pin eq "SI" ? "scan" : "flop_data"}]
    }
    return logic
}

proc endpoint_classes {net depth} {
    set classes {}
    foreach bterm [$net getBTerms] {
        lappend classes output_port
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match hold* [$inst getName]] && $depth < 50} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend classes {*}[endpoint_classes $out [expr {$depth + 1}]]
            }
        } else {
            lappend classes [classify $iterm]
        }
    }
    return $classes
}

set total 0
set counts {}
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
        continue
    }
    incr total
    set out [[$inst findITerm Y] getNet]
    set classes [lsort -unique [endpoint_classes $out 0]]
    set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed"}]
    dict incr counts $class
}

puts [format "%-14s %8s" class buffers]
foreach class [lsort [dict keys $counts]] {
    puts [format "%-14s %8d" $class [dict get $counts $class]]
}
puts [format "%-14s %8d" total $total]
if {!$total} {
    puts "no hold buffers found"
    exit 1
}
