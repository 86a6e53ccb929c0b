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
# Corner, database and parasitics
# --------------------------------------------------------------------------
# One corner a session (SPLIT_CORNER slow or fast): with both loaded, the
# path search returned the worst paths of about a hundred endpoints only.
set corner [expr {[info exists ::env(SPLIT_CORNER)] ? $::env(SPLIT_CORNER) : "slow"}]
foreach lib $lib_files {
    read_liberty [expr {$corner eq "fast" ? [string map {_SS_ _FF_} $lib] : $lib}]
}
read_db $database
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(SPLIT_SPEF)]} {
    read_spef $::env(SPLIT_SPEF)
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
    if {[get_property $pin is_port]} {
        return port
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set box  [$inst getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2 < $::middle ? "west" : "east"}]
}

set figures {}
set counts  {}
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
        set key "[side $start] to [side $end]"
        if {[string match *port* $key]} {
            continue
        }
        set slack [get_property $path slack]
        if {![dict exists $figures $key $delay] || $slack < [dict get $figures $key $delay]} {
            dict set figures $key $delay $slack
        }
        dict incr counts "$key $delay"
    }
}

puts [format "Worst path to each endpoint, by the sides of the middle at x %.1f um (%s, %s corner)" \
    [expr {double($middle) / [$block getDbUnitsPerMicron]}] [file tail $database] $corner]
puts [format "  %-14s %10s %10s %10s %10s" sides setup paths hold paths]
foreach key {"west to west" "west to east" "east to west" "east to east"} {
    set values {}
    foreach delay {max min} {
        if {[dict exists $figures $key $delay]} {
            lappend values [format %.1f [dict get $figures $key $delay]] [dict get $counts "$key $delay"]
        } else {
            lappend values - 0
        }
    }
    puts [format "  %-14s %10s %10s %10s %10s" $key {*}$values]
}
puts "SPLIT PATHS DONE"
