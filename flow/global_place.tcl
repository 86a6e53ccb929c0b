# ==========================================================================
# global_place.tcl : port buffers and timing-driven global placement
# ==========================================================================

source flow/common.tcl
load_stage 2_6_scan

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------
# Synthesis buffers go, so that the placer's timing repair starts from
# logic only. buffer_ports skips test_mode and clk_shift, which are held by
# case analysis, so those two get their buffers by hand. clk_ln and clk_mac
# are left to the clock tree.
remove_buffers
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
foreach port {test_mode clk_shift} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $port \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# --------------------------------------------------------------------------
# Region guides
# --------------------------------------------------------------------------
# Every cell is given the clock region of the flops nearest to it in the
# netlist, and global placement keeps regions A, B and D inside their
# extents from the region table, so that every regional tree stays short.
# The placer treats a region as a fence for all other cells. The regions are
# removed once the cells are placed, and later stages move cells only
# locally.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set row_top  $core_y0
set row_west $core_x1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set row_top  [expr {max($row_top, double([[$inst getBBox] yMax]) / $dbu + $macro_halo)}]
        set row_west [expr {min($row_west, double([[$inst getBBox] xMin]) / $dbu - $macro_channel)}]
    }
}

# Region A stands west of the macro row, B in the band above the row's
# west end and D at the east end, each a single rectangle, since the placer
# spreads a region over the box around its parts. Region C and the delay
# line take the rest, which the placer gives to cells of no group.
set region_boxes [dict create \
    A [list $core_x0 $core_y0 $row_west $core_y1] \
    B [list $row_west $row_top $region_bc_x $core_y1] \
    D [list $region_cd_x $core_y0 $core_x1 $core_y1]]

# Seeds: flops by their clock net. Ungated clk_ln flops, clk_cfg and clk_mac
# flops belong to the east units, which share region D's extent.
proc clock_loads {net_name} {
    set loads {}
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        utl::error FLW 80 "no clock net $net_name"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}

set root_net [[[$block findInst u_clock_reset.u_root_mux.u_clock_ao] findITerm Y] getNet]
set seeds [dict create \
    A [clock_loads clk_a] \
    B [clock_loads clk_b] \
    free [clock_loads clk_c] \
    D [concat [clock_loads clk_d] [clock_loads clk_cfg] [clock_loads clk_mac_root] \
           [clock_loads [$root_net getName]]]]

# The delay line's flops stand beside their SRAMs along the whole row, so
# they seed the free cells with region C. The search keys cells by name and
# visits them in sorted order, so that its sums and ties, and with them the
# placement, repeat from run to run; keyed by the database handles, whose
# text is a memory address, two runs of the same inputs gave different
# regions to a few cells and different placements.
array set region_of {}
set frontier {}
dict for {name members} $seeds {
    foreach inst $members {
        set master [$inst getMaster]
        if {[$master isSequential] && [$master getType] eq "CORE" && ![string match ICG* [$master getName]]} {
            set region_of([$inst getName]) [expr {[string match $delay_line_pattern [$inst getName]] ? "free" : $name}]
            lappend frontier [$inst getName]
        }
    }
}
set frontier [lsort -unique $frontier]

# Rounds of a breadth-first search from the flops over signal nets of up
# to region_net_limit pins. A cell reached in a round takes the region with
# the most votes, each net voting with the weight 1 / pins, and the first
# region name in sorted order on a tie.
proc movable {inst} {
    set master [$inst getMaster]
    return [expr {[string match CORE* [$master getType]] && ![$inst isFixed]}]
}

set round 0
while {[llength $frontier]} {
    array unset votes
    foreach inst_name $frontier {
        set inst [$block findInst $inst_name]
        set name $region_of($inst_name)
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set pins [$net getITermCount]
            if {$pins > $region_net_limit} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                set neighbour_name [$neighbour getName]
                if {[info exists region_of($neighbour_name)] || ![movable $neighbour]} {
                    continue
                }
                set key [list $neighbour_name $name]
                if {![info exists votes($key)]} {
                    set votes($key) 0.0
                }
                set votes($key) [expr {$votes($key) + 1.0 / $pins}]
            }
        }
    }
    array unset best
    foreach key [lsort [array names votes]] {
        lassign $key inst_name name
        if {![info exists best($inst_name)] || $votes($key) > [lindex $best($inst_name) 1]} {
            set best($inst_name) [list $name $votes($key)]
        }
    }
    set frontier [lsort [array names best]]
    foreach inst_name $frontier {
        set region_of($inst_name) [lindex $best($inst_name) 0]
    }
    incr round
}

# Cells that no search reached (ties and cells on large nets only) stay
# free.
set unreached 0
foreach inst [$block getInsts] {
    if {![info exists region_of([$inst getName])] && [movable $inst]} {
        set region_of([$inst getName]) free
        incr unreached
    }
}
utl::info FLW 82 "$round search rounds, $unreached cells unreached and left free"

dict for {name box} $region_boxes {
    set region [odb::dbRegion_create $block region_$name]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    dict set region_groups $name [odb::dbGroup_create $region group_$name]
    dict set region_area $name [list [expr {($x1 - $x0) * ($y1 - $y0)}] 0.0 0]
}
dict set region_area free [list 0.0 0.0 0]
foreach inst_name [lsort [array names region_of]] {
    set inst [$block findInst $inst_name]
    set name $region_of($inst_name)
    if {$name ne "free"} {
        [dict get $region_groups $name] addInst $inst
    }
    lassign [dict get $region_area $name] box_area cell_area count
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set region_area $name [list $box_area $cell_area [incr count]]
}
dict for {name figures} $region_area {
    lassign $figures box_area cell_area count
    utl::info FLW 81 [format "region %s: %d cells, %.0f um2 of cells in %.0f um2" \
        $name $count $cell_area $box_area]
}

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
# The placer's own timing repair adds buffers that belong to no region and
# so have no room to go, so its changes are never kept; resize.tcl repairs.
global_placement -timing_driven -routability_driven -density $place_density \
    -keep_resize_below_overflow 0
estimate_parasitics -placement
report_worst_slack -max
report_tns

# --------------------------------------------------------------------------
# Constraint coverage
# --------------------------------------------------------------------------
# An unconstrained endpoint, an unclocked register or a missing port delay
# stops the flow here, before any later stage is judged.
sta::redirect_string_begin
check_setup -verbose
set setup_report [sta::redirect_string_end]
if {[string trim $setup_report] ne ""} {
    puts $setup_report
    utl::error FLW 60 "check_setup is not clean"
}

# Region guides go, so that later stages may add cells anywhere.
dict for {name group} $region_groups {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

connect_supplies
save_stage 3_1_global_place
