# ==========================================================================
# floorplan.tcl : frozen outline, tracks and tie cells
# ==========================================================================

source flow/common.tcl
read_views
read_verilog $results_dir/1_synth.v
link_design bwr
read_constraints

# --------------------------------------------------------------------------
# Area to place
# --------------------------------------------------------------------------
# Flops are counted at their scan size, since the swap follows this stage.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set scan   [scan_master $inst]
    if {$scan ne ""} {
        set master $scan
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Each tie load gets its own tie cell below.
set tie_master [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L]
set tie_area   [expr {double([$tie_master getWidth]) * [$tie_master getHeight] / ($dbu * $dbu)}]
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        set loads [llength [[[$inst getFirstOutput] getNet] getITerms]]
        set cell_area [expr {$cell_area + ($loads - 2) * $tie_area}]
    }
}

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
# A whole number of rows high and exactly five times as wide: 5 x 0.27 um is
# 25 sites, so the width also falls on the site grid. The outline was frozen
# at RTL freeze, so the row count is fixed; the count that the synthesised
# area would give is reported beside it.
set core_area   [expr {($cell_area + $macro_area) / $target_utilization}]
set area_rows   [expr {round(sqrt($core_area / $core_aspect) / $row_height)}]
set row_count   $frozen_row_count
set core_height [expr {$row_count * $row_height}]
set core_width  [expr {$core_aspect * $core_height}]
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]

utl::info FLW 1 [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, %d rows (%d from the area), utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $row_count $area_rows \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]] \
    -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# --------------------------------------------------------------------------
# Tie cells
# --------------------------------------------------------------------------
# One tie cell per load, so no constant net spans the strip.
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

save_stage 2_1_floorplan
