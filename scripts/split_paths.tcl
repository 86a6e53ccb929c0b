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
# Worst path to every endpoint, by the sides of its ends
# --------------------------------------------------------------------------
# The worst path to each endpoint is taken, and it counts as crossing when
# its launch and capture flops stand on either side of the core's middle.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]

proc side {pin} {
    set name [get_full_name [get_property $pin instance]]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        return port
    }
    set box [$inst getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2 < $::middle ? "west" : "east"}]
}

set figures {}
foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} {
        puts "no $delay paths"
        puts "SPLIT PATHS FAIL"
        exit 1
    }
    foreach path $paths {
        set start [get_property $path startpoint]
        set end   [get_property $path endpoint]
        if {[get_property $start is_port] || [get_property $end is_port]} {
            continue
        }
        set key "[side $start] to [side $end]"
        set slack [get_property $path slack]
        if {![dict exists $figures $key $delay] || $slack < [dict get $figures $key $delay]} {
            dict set figures $key $delay $slack
        }
        dict incr figures $key ${delay}_count
    }
}

puts [format "Worst path to each endpoint, by the sides of the middle at x %.1f um (%s)" \
    [expr {double($middle) / [$block getDbUnitsPerMicron]}] [file tail $database]]
puts [format "  %-14s %10s %10s %10s %10s" sides setup paths hold paths]
foreach key {"west to west" "west to east" "east to west" "east to east"} {
    set values {}
    foreach delay {max min} {
        if {[dict exists $figures $key $delay]} {
            lappend values [format %.1f [dict get $figures $key $delay]] [dict get $figures $key ${delay}_count]
        } else {
            lappend values - 0
        }
    }
    puts [format "  %-14s %10s %10s %10s %10s" $key {*}$values]
}
puts "SPLIT PATHS DONE"
