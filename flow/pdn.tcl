# ==========================================================================
# pdn.tcl : power grid from M1 rails to M9 block pins
# ==========================================================================

source flow/common.tcl
load_stage 2_4_taps

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------
# M5 and M6 straps feed the rails and cross the SRAM supply bars. M7, M8
# and M9 carry the bump current along and across the strip, so M8 and M9
# take the widest strap (2.0 um) at the spacing that long M8 and M9 runs
# need (1.0 um), and M7, which carries few signal wires, takes a 0.544 um
# strap of each net every 1.664 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# SRAM channels
# A channel between halos is 4.9 um wide, narrower than a free M5 pitch,
# and its short rails feed clock and hold buffers. The M5 pitch is a third
# of the macro pitch, and a second set at the macro pitch adds a pair, so
# every channel holds two VDD and VSS pairs 1.28 um either side of its
# centre.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set sram_x {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set box [$inst getBBox]
        lappend sram_x [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
}
set sram_x      [lsort -real -index 0 $sram_x]
set sram_count  [llength $sram_x]
set macro_pitch [expr {([lindex $sram_x end 0] - [lindex $sram_x 0 0]) / ($sram_count - 1)}]
for {set i 1} {$i < $sram_count} {incr i} {
    set step [expr {[lindex $sram_x $i 0] - [lindex $sram_x [expr {$i - 1}] 0]}]
    if {abs($step - $macro_pitch) > 0.01} {
        utl::error FLW 95 [format "SRAM %d stands %.3f um from its neighbour, not %.3f um" $i $step $macro_pitch]
    }
}

set m5_width    0.120
set m5_spacing  0.072
set m5_pitch    [expr {$macro_pitch / 3.0}]
set m5_shift    [expr {$m5_pitch / 4.0}]
set channel_mid [expr {([lindex $sram_x 0 1] + [lindex $sram_x 1 0]) / 2.0}]
set pair_centre [expr {$core_x + ($m5_width + $m5_spacing) / 2.0}]
set m5_offset   [expr {fmod($channel_mid - $m5_shift - $pair_centre, $m5_pitch)}]
set m5_offset_2 [expr {fmod($channel_mid + $m5_shift - $pair_centre, $macro_pitch)}]
utl::info FLW 96 [format "M5 pairs every %.3f um and every %.3f um, at x %.3f and %.3f um in the first channel" \
    $m5_pitch $macro_pitch [expr {$channel_mid - $m5_shift}] [expr {$channel_mid + $m5_shift}]]

add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $macro_pitch -offset $m5_offset_2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch 1.664 -offset 3.200
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.000 -pitch 6.000 -offset 0.500
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.000 -pitch 6.000 -offset 1.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the cut spacing of V6 and V8, so their pitch is
# set by hand. A stack from M5 straight to M8 left M6 pads 1.6 um tall
# (M6.W.2) and V7 cuts without M7 enclosure (V7.M7.EN.1), hence the M7
# straps.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# --------------------------------------------------------------------------
# SRAM grid
# --------------------------------------------------------------------------
# M5 straps cross each SRAM's M4 supply bars.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 0.600
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

save_stage 2_5_pdn
