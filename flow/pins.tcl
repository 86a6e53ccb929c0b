# ==========================================================================
# pins.tcl : west and east edge pins in data-flow order
# ==========================================================================

source flow/common.tcl
load_stage 2_2_macros

# Pins snap to the nearest track of their layer, which the placer reports
# for each one.
suppress_message PPL 70

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc bus {name first last {step 1}} {
    set bits {}
    for {set i $first} {$i <= $last} {incr i $step} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Spread pins evenly over the core's height, south to north, alternating M4
# and M6 so that neighbours on one layer stand two slots apart.
proc place_edge {x pins} {
    set count  [llength $pins]
    set bottom [expr {[$::core yMin] / double($::dbu)}]
    set height [expr {[$::core dy] / double($::dbu)}]
    set slot   [expr {$height / $count}]
    set index  0
    foreach pin $pins {
        set layer [lindex $::pin_layers [expr {$index % 2}]]
        set y     [expr {$bottom + ($index + 0.5) * $slot}]
        place_pin -pin_name $pin -layer $layer -location [list $x $y] \
            -pin_size {0.240 0.032} -force_to_die_boundary
        incr index
    }
}

# Insert the 16 scan pins at equal intervals into an edge's list.
proc interleave {pins scan} {
    set step   [expr {double([llength $pins]) / [llength $scan]}]
    set result {}
    set next   0
    foreach pin $pins {
        if {[llength $result] - $next >= round($next * $step)} {
            lappend result [lindex $scan $next]
            incr next
        }
        lappend result $pin
    }
    return [concat $result [lrange $scan $next end]]
}

# --------------------------------------------------------------------------
# West edge
# --------------------------------------------------------------------------
# ADC lanes in order from south to north; the clock root, resets, test pins
# and the VGA code sit at the centre, where the clock trunk starts.
set west {}
for {set lane 0} {$lane < 24} {incr lane} {
    lappend west {*}[bus adc_data [expr {6 * $lane}] [expr {6 * $lane + 5}]]
}
lappend west adc_valid {*}[bus vga_code 0 5] vga_update rst_ln_n clk_shift \
    clk_ln test_mode scan_en
for {set lane 24} {$lane < 48} {incr lane} {
    lappend west {*}[bus adc_data [expr {6 * $lane}] [expr {6 * $lane + 5}]]
}
place_edge [expr {[$die xMin] / double($dbu)}] [interleave $west [bus scan_in 0 15]]

# --------------------------------------------------------------------------
# East edge
# --------------------------------------------------------------------------
# FEC lanes in order over the southern half, then cfg_sync, the MAC port
# and the AXI port over the northern half.
set east {}
for {set lane 0} {$lane < 48} {incr lane} {
    lappend east "fec_hard\[$lane\]" {*}[bus fec_soft [expr {3 * $lane}] [expr {3 * $lane + 2}]]
    if {$lane == 23} {
        lappend east fec_valid fec_sob fec_eob fec_rate25
    }
}
lappend east cfg_sync clk_mac rst_mac_n \
    {*}[bus mac_desc_data 0 31] mac_desc_valid mac_desc_ready \
    {*}[bus mac_status_data 0 31] mac_status_valid \
    {*}[bus axi_awaddr 0 11] axi_awvalid axi_awready \
    {*}[bus axi_wdata 0 31] {*}[bus axi_wstrb 0 3] axi_wvalid axi_wready \
    {*}[bus axi_bresp 0 1] axi_bvalid axi_bready \
    {*}[bus axi_araddr 0 11] axi_arvalid axi_arready \
    {*}[bus axi_rdata 0 31] {*}[bus axi_rresp 0 1] axi_rvalid axi_rready
place_edge [expr {[$die xMax] / double($dbu)}] [interleave $east [bus scan_out 0 15]]

# --------------------------------------------------------------------------
# Every port placed
# --------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 30 "port [$bterm getName] has no place on either edge"
    }
}

save_stage 2_3_pins
