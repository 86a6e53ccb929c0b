# ==========================================================================
# macros.tcl : SRAM row along the south core edge
# ==========================================================================

source flow/common.tcl
load_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site  [expr {round($site_width * $dbu)}]

# --------------------------------------------------------------------------
# Row order
# --------------------------------------------------------------------------
# West to east: the four level-record SRAMs under the estimator, then the
# delay line's banks interleaved slice by slice (bank 0, bank 1, bank 0 ...).
set records {}
set delay_slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set name [$inst getName]
    if {[string match $record_pattern $name]} {
        lappend records [list $name $inst]
    } elseif {[string match $delay_line_pattern $name]} {
        regexp {bank\\?\[(\d+)} $name -> bank
        regexp {slice\\?\[(\d+)} $name -> slice
        lappend delay_slices [list [expr {$slice * 2 + $bank}] $inst]
    } else {
        utl::error FLW 20 "SRAM $name belongs to no macro group"
    }
}
if {[llength $records] != 4 || [llength $delay_slices] != 10} {
    utl::error FLW 21 "expected 4 record and 10 delay-line SRAMs, found [llength $records] and [llength $delay_slices]"
}

set row {}
foreach entry [lsort -dictionary -index 0 $records] {
    lappend row [lindex $entry 1]
}
foreach entry [lsort -integer -index 0 $delay_slices] {
    lappend row [lindex $entry 1]
}

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
# Region A (ingress and gain) keeps the first 10.5% of the strip. Each SRAM has
# its pins on the west edge and a channel of at least macro_channel west of
# it, for pin escape, staging registers and hold buffers. Left edges are
# rounded up to the site grid.
set core_width [expr {[$core dx] / double($dbu)}]
set channel    [expr {round($macro_channel * $dbu)}]
set west_end   [expr {[$core xMin] + round($macro_row_start * $core_width / $site_width) * $site}]

# The SRAM pins are 24 nm squares on M4 at a 144 nm pitch, so the row is
# raised until their centres lie on M4 tracks. At the core edge they sat
# 12 nm off, and the detailed router found no path into one of them.
set m4_grid  [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_first [lindex [$m4_grid getGridY] 0]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - $m4_first}]
set first_pin [lindex [[lindex [[[lindex $row 0] getMaster] getMTerms] 0] getMPins] 0]
set pin_box   [lindex [$first_pin getGeometry] 0]
set pin_y     [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set y         [$core yMin]
while {($y + $pin_y - $m4_first) % $m4_pitch != 0} {
    incr y
}
utl::info FLW 24 [format "SRAM row at y %.3f um, pins on M4 tracks" [expr {$y / double($dbu)}]]

foreach inst $row {
    set master [$inst getMaster]
    set x      [expr {$west_end + $channel}]
    set x      [expr {[$core xMin] + (($x - [$core xMin] + $site - 1) / $site) * $site}]
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set west_end [expr {$x + [$master getWidth]}]
    utl::info FLW 22 [format "%-60s x %8.3f um" [$inst getName] [expr {$x / double($dbu)}]]
}
if {$west_end > [$core xMax]} {
    utl::error FLW 23 "the SRAM row overruns the core"
}

# --------------------------------------------------------------------------
# Channel mouths
# --------------------------------------------------------------------------
# A soft blockage over the top of each channel keeps general logic out of
# the opening through which the SRAM nets leave, while buffers and staging
# registers can still be legalized there.
set depth [expr {round($mouth_depth * $dbu)}]
set rise  [expr {round($mouth_rise * $dbu)}]
foreach inst $row {
    set box [$inst getBBox]
    set x1  [expr {max([$core xMin], [$box xMin] - $channel)}]
    set blockage [odb::dbBlockage_create $block $x1 [expr {[$box yMax] - $depth}] \
        [$box xMin] [expr {[$box yMax] + $rise}]]
    $blockage setSoft
}

save_stage 2_2_macros
