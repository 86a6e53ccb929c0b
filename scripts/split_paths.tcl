# ==========================================================================
# split_paths.tcl : slack of paths across the distribution's middle split
# ==========================================================================

source flow/settings.tcl
source flow/common.tcl
set database [expr {[info exists ::env(SPLIT_DB)] ? $::env(SPLIT_DB) : "$results_dir/4_3_repair.odb"}]
if {![file exists $database]} {
    puts "missing database $database"
    puts "SPLIT PATHS FAIL"
    exit 1
}

# --------------------------------------------------------------------------
# Corners, database and parasitics
# --------------------------------------------------------------------------
define_corners slow fast
foreach lib $lib_files {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $database
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(SPLIT_SPEF)]} {
    read_spef -corner slow $::env(SPLIT_SPEF)
    read_spef -corner fast $::env(SPLIT_SPEF)
} else {
    estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# Flops on each side of the middle
# --------------------------------------------------------------------------
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west_clocks {}
set east_clocks {}
set west_data {}
set east_data {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getType] ne "CORE" || [string match ICG* [$master getName]]} {
        continue
    }
    set box  [$inst getBBox]
    set side [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "west" : "east"}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
            continue
        }
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend ${side}_clocks $pin
        } elseif {[[$iterm getMTerm] getName] in {D SI SE}} {
            lappend ${side}_data $pin
        }
    }
}
if {![llength $west_clocks] || ![llength $east_clocks]} {
    puts "no flops on one side of x [expr {$middle / 1000.0}] um"
    puts "SPLIT PATHS FAIL"
    exit 1
}

# --------------------------------------------------------------------------
# Worst setup and hold slack in each direction
# --------------------------------------------------------------------------
proc worst {from to delay} {
    set paths [find_timing_paths -from [get_pins $from] -to [get_pins $to] \
        -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
        return "none"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

puts [format "Paths across the middle split at x %.1f um (%s)" [expr {$middle / 1000.0}] [file tail $database]]
puts [format "  %-14s %8s %8s" direction setup hold]
foreach {label from to} [list "west to east" $west_clocks $east_data "east to west" $east_clocks $west_data] {
    puts [format "  %-14s %8s %8s" $label [worst $from $to max] [worst $from $to min]]
}
puts "SPLIT PATHS DONE"
