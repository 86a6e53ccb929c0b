# ==========================================================================
# eco_vt_setup.tcl : functional setup misses mended by threshold-voltage
# swaps, without routing
# ==========================================================================
# flow/eco_stage.sh runs this same-layout try in a routed ECO stage whose
# input misses (ECO_SWAP_SCRIPT), with ECO_REPAIR_INPUT,
# ECO_REPAIR_PARASITICS and ECO_SWAP_OUTPUT set. The kit's L, R and SL cells
# of one function and drive share their layout, so a swap keeps every wire
# and the input's extraction still holds; the stage driver judges the
# result on that extraction in both modes.
#
# Each pass takes the functional setup paths under the margin at the slow
# corner (one path per endpoint) and moves every cell on their data paths
# one step faster (R to L, L to SL), the launching and the capturing
# register included, unless the cell's output (for the capturing register,
# its data pin) has less than the hold guard of hold slack, or it is a
# macro or a clock-tree cell. Passes end when no endpoint is under the
# margin, when no path has a cell left to swap, or after the pass limit.
# Run r19's extraction of detailed routing missed setup by up to 32.9 ps on
# 31 u_record group sums, which the routed functional ECO stage would mend
# at the cost of a routing in full (about 2 h); SLVT is allowed up to 25%
# of instances.
#
# The session fails if any cell changed other than in its threshold
# voltage, so that the kept wires stay valid.

set eco_mode func
if {![info exists ::env(ECO_SWAP_OUTPUT)] || $::env(ECO_SWAP_OUTPUT) eq ""} {
    utl::error FLW 110 "ECO_SWAP_OUTPUT is not set"
}
if {![info exists ::env(ECO_REPAIR_INPUT)] || $::env(ECO_REPAIR_INPUT) eq ""} {
    utl::error FLW 111 "ECO_REPAIR_INPUT is not set"
}
set eco_output $::env(ECO_SWAP_OUTPUT)

source flow/common.tcl
source flow/eco_timing.tcl

# Setup margin (ps) over the extraction, at the slow corner. A swap changes
# only input-pin capacitances on the kept wires, so the margin is small.
set eco_vt_setup_margin 5.0
# Hold guard (ps): a cell is not swapped where its output pin's hold slack,
# worst over both corners, is under this.
set eco_vt_hold_guard 10.0
set eco_vt_passes 12

eco_read_views
read_db $results_dir/$eco_input.odb
read_spef -corner slow $results_dir/$eco_parasitics.spef
read_spef -corner fast $results_dir/$eco_parasitics.spef
eco_read_timing
eco_report before

set block [ord::get_db_block]
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

proc eco_vt_faster {master} {
    if {[regexp {^(.*_ASAP7_75t_)R$} $master -> head]} {
        return ${head}L
    }
    if {[regexp {^(.*_ASAP7_75t_)L$} $master -> head]} {
        return ${head}SL
    }
    return ""
}

set swapped 0
set guarded [dict create]
for {set pass 1} {$pass <= $eco_vt_passes} {incr pass} {
    set ends [find_timing_paths -path_delay max -slack_max $eco_vt_setup_margin \
                  -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        puts "ECO VT setup pass $pass: no endpoint under $eco_vt_setup_margin ps"
        break
    }
    set worst [get_property [lindex $ends 0] slack]
    set count [llength $ends]
    # The output pins of every path are listed before any hold slack is
    # read: reading a pin's hold slack runs the hold search, after which
    # the path ends found here are no longer valid (a pass that read them
    # in turn crashed in PathExpanded on run r20's 5_2_route).
    set outputs [dict create]
    foreach end $ends {
        # The capturing register too: its SL twin has a shorter setup time.
        # Run r20's first try left group_low_sum[93] at -0.97 ps with every
        # cell before it swapped.
        set endpoint [get_property $end endpoint]
        if {![get_property $endpoint is_port]} {
            dict set outputs [get_full_name $endpoint] $endpoint
        }
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_clock]} {
                dict set outputs [get_full_name $pin] $pin
            }
        }
    }
    unset ends
    set cells [dict create]
    dict for {pin_name pin} $outputs {
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        if {[dict exists $cells $name] || [dict exists $guarded $name]} {
            continue
        }
        set master [get_property $inst ref_name]
        set faster [eco_vt_faster $master]
        if {$faster eq "" || [[ord::get_db] findMaster $faster] eq "NULL"} {
            continue
        }
        set hold [get_property $pin slack_min]
        if {$hold ne "INF" && $hold < $eco_vt_hold_guard} {
            dict set guarded $name $hold
            continue
        }
        dict set cells $name [list $inst $master $faster]
    }
    puts "ECO VT setup pass $pass: $count endpoints under $eco_vt_setup_margin ps,\
worst [format %.2f $worst] ps, [dict size $cells] cells to swap, [dict size $guarded] held by the hold guard"
    if {[dict size $cells] == 0} {
        break
    }
    dict for {name item} $cells {
        lassign $item inst master faster
        replace_cell $inst $faster
        incr swapped
        puts "ECO VT setup: $name $master -> $faster"
    }
}
puts "ECO VT setup: $swapped swaps"
eco_report after

# Every changed cell keeps its function, drive and layout.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        utl::error FLW 112 "new instance $name"
    }
    set before [dict get $masters_before $name]
    set after [[$inst getMaster] getName]
    if {$before eq $after} {
        continue
    }
    incr changed
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $before -> head_before]
        || ![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $after -> head_after]
        || $head_before ne $head_after} {
        utl::error FLW 113 "$name changed from $before to $after, not in threshold voltage alone"
    }
    set old [[ord::get_db] findMaster $before]
    set new [$inst getMaster]
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
        utl::error FLW 114 "$name: $before and $after differ in size"
    }
}
if {[dict size $masters_before] != [llength [$block getInsts]]} {
    utl::error FLW 115 "instance count changed"
}
puts "ECO VT setup: $changed cells changed in threshold voltage only"
save_stage $eco_output
