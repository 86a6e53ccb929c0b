# ==========================================================================
# clock_tree.tcl : clk_ln trunk, regional gates and region trees
# ==========================================================================

source flow/common.tcl
load_stage 4_1_scan

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Trunk settings
# --------------------------------------------------------------------------
# In run r07 each BUFx16f took about 24 ps of a 35 ps trunk segment of
# 80 um, so the trunk buffers are BUFx24 at about the same pitch.
set trunk_y          50.0
set trunk_segments   5
set trunk_master     BUFx16f_ASAP7_75t_SL
set root_master      AO22x2_ASAP7_75t_SL
set gate_master      ICGx5_ASAP7_75t_SL
set tap_master       BUFx16f_ASAP7_75t_SL
set leaf_master      BUFx16f_ASAP7_75t_SL
set delay_master     BUFx2_ASAP7_75t_L
set tree_root        BUFx16f_ASAP7_75t_SL
set tree_buffers     {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set balance_step_ps  25.0
set balance_slack_ps 8.0

# A regional gate is cloned so that no tree below one spans more than
# clone_span in x or holds more than clone_sinks sinks; the clones share
# the gate's enable and test enable.
set clone_span       60.0
set clone_sinks      2500

set gate_nets {
    A    clk_a
    B    clk_b
    C    clk_c
    D    clk_d
    cfg  clk_cfg
}

# Clock wires are estimated with the resistance and capacitance that
# extraction gave long M6 wires in run r07 (13.3 ohm/um and about 0.19
# fF/um, against 11.9 and 0.176 in the platform's layer table).
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance

# --------------------------------------------------------------------------
# Helpers
# --------------------------------------------------------------------------
proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc centroid {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [center [$iterm getInst]] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    set n [llength $iterms]
    return [list [expr {round(double($x) / $n)}] [expr {round(double($y) / $n)}]]
}

proc place_at {inst x y} {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
}

proc new_buffer {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    place_at $inst $x $y
    return $inst
}

# Every sink below a net, through the tree's buffers and inverters.
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend sinks {*}[tree_sinks $out]
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Buffers of a tree whose output drives flops directly.
proc leaf_buffers {net} {
    set leaves {}
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL"} {
                continue
            }
            set flops 0
            foreach load [net_loads $out] {
                if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
                    incr flops
                }
            }
            if {$flops} {
                lappend leaves $inst
            }
            lappend leaves {*}[leaf_buffers $out]
        }
    }
    return $leaves
}

# --------------------------------------------------------------------------
# Root and its loads
# --------------------------------------------------------------------------
# The root mux is the only stage that every sink shares, so it takes the
# fastest flavour.
set root_mux [$block findInst u_clock_reset.u_root_mux.u_clock_ao]
$root_mux swapMaster [$db findMaster $root_master]
set root_net [[$root_mux findITerm Y] getNet]
set mac_mux  [$block findInst u_clock_reset.u_mac_mux.u_clock_ao]

# The root mux stands beside the clk_ln pin, and the buffers between the
# clk_shift pin and the mux beside theirs, wherever the placer put them.
proc pin_point {port} {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    return [list [expr {[$box xMax] + [um 1.0]}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

lassign [pin_point clk_ln] root_x root_y
place_at $root_mux $root_x $root_y

# The mux's select inverter goes with it: test_mode is held by case
# analysis, so no repair stage would buffer a long net out of it.
set select_driver [net_driver [[$root_mux findITerm A2] getNet]]
if {$select_driver ne "NULL"} {
    place_at [$select_driver getInst] $root_x [expr {$root_y + [um 0.27]}]
}

lassign [pin_point clk_shift] shift_x shift_y
set shift_net [[$root_mux findITerm B1] getNet]
while {[set driver [net_driver $shift_net]] ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        break
    }
    place_at $inst $shift_x $shift_y
    set shift_net [[$inst findITerm A] getNet]
}

set gates     {}
set ungated   {}
foreach iterm [net_loads $root_net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        set gclk [[$inst findITerm GCLK] getNet]
        foreach {region name} $gate_nets {
            if {[$gclk getName] eq $name} {
                dict set gates $region $inst
            }
        }
    } elseif {$inst ne $mac_mux} {
        lappend ungated $iterm
    }
    $iterm disconnect
}
if {[dict size $gates] != [llength $gate_nets] / 2} {
    utl::error FLW 70 "found [dict size $gates] of the [expr {[llength $gate_nets] / 2}] clock gates"
}

# The gates drive the roots of large trees, so they take a strong SLVT ICG.
dict for {region gate} $gates {
    $gate swapMaster [$db findMaster $gate_master]
}

# --------------------------------------------------------------------------
# SRAM clock pins
# --------------------------------------------------------------------------
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the flops, so their clock pins join region B's leaves afterwards.
set macro_pins {}
foreach iterm [net_loads [$block findNet clk_b]] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        lappend macro_pins $iterm
    }
}
foreach iterm $macro_pins {
    $iterm disconnect
}

# --------------------------------------------------------------------------
# Gate clones
# --------------------------------------------------------------------------
# Each regional gate's sinks are cut into bands of equal width in x,
# between the 1st and 99th percentile of their x.
# The gate keeps the westmost band and a clone takes each other band, so
# that every tree below a gate stays short. Outliers join the nearest band.
# Each head stands at its band's centroid. Every head loads the trunk, so
# the bands are no smaller than the tree needs.
set heads      {}
set head_group {}
foreach {region name} $gate_nets {
    set gate  [dict get $gates $region]
    set net   [$block findNet $name]
    set sinks [net_loads $net]
    set xs    {}
    foreach iterm $sinks {
        lappend xs [lindex [center [$iterm getInst]] 0]
    }
    set sorted [lsort -integer $xs]
    set count  [llength $sorted]
    set low    [lindex $sorted [expr {$count / 100}]]
    set high   [lindex $sorted [expr {$count - 1 - $count / 100}]]
    set bands  1
    if {$region in {A B C D}} {
        set bands [expr {max(1, int(ceil(double($high - $low) / [um $clone_span])), \
            int(ceil(double($count) / $clone_sinks)))}]
    }
    set width  [expr {max(1, ($high - $low) / $bands)}]

    set members {}
    foreach iterm $sinks x $xs {
        set band [expr {min($bands - 1, max(0, ($x - $low) / $width))}]
        dict lappend members $band $iterm
    }

    for {set band 0} {$band < $bands} {incr band} {
        if {![dict exists $members $band]} {
            continue
        }
        set band_sinks [dict get $members $band]
        if {$band == 0} {
            set head $gate
            set head_net $net
            set label $region
        } else {
            set label ${region}$band
            set head [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$band"]
            foreach pin {ENA SE} {
                [$head findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set head_net [odb::dbNet_create $block ${name}_clone_$band]
            $head_net setSigType CLOCK
            [$head findITerm GCLK] connect $head_net
            foreach iterm $band_sinks {
                $iterm disconnect
                $iterm connect $head_net
            }
        }
        lassign [centroid $band_sinks] x y
        place_at $head $x $y
        dict set heads $label [list $head CLK $x]
        dict set head_group $label $region
        utl::info FLW 71 [format "head %-4s at x %6.1f y %5.1f um, %d sinks" $label \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $band_sinks]]
    }
}

# --------------------------------------------------------------------------
# Ungated sinks on two taps
# --------------------------------------------------------------------------
set core_box [$block getCoreArea]
set middle   [expr {([$core_box xMin] + [$core_box xMax]) / 2}]
set west {}
set east {}
foreach iterm $ungated {
    if {[lindex [center [$iterm getInst]] 0] < $middle} {
        lappend west $iterm
    } else {
        lappend east $iterm
    }
}
utl::info FLW 78 "[llength $west] ungated sinks west, [llength $east] east"
foreach {side sinks} [list west $west east $east] {
    if {![llength $sinks]} {
        continue
    }
    lassign [centroid $sinks] x y
    set tap [new_buffer $tap_master clk_free_${side}_tap $x $y]
    set net [odb::dbNet_create $block clk_free_$side]
    $net setSigType CLOCK
    [$tap findITerm Y] connect $net
    foreach iterm $sinks {
        $iterm connect $net
    }
    dict set heads $side [list $tap A $x]
    dict set head_group $side $side
    utl::info FLW 72 [format "ungated %-4s tap at x %6.1f y %5.1f um, %d sinks" $side \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $sinks]]
}

# --------------------------------------------------------------------------
# Trunk
# --------------------------------------------------------------------------
# trunk_segments buffers along y = trunk_y from the root mux east, evenly
# spaced over the core; each head joins the net of the segment it stands in.
set trunk_nets {}
set previous   $root_net
set start      [expr {$root_x + [um 2.0]}]
set pitch      [expr {([$core_box xMax] - $start) / $trunk_segments}]
for {set index 0} {$index < $trunk_segments} {incr index} {
    set x [expr {$start + $index * $pitch}]
    set buffer [new_buffer $trunk_master clk_trunk_buffer_$index $x [um $trunk_y]]
    [$buffer findITerm A] connect $previous
    set net [odb::dbNet_create $block clk_trunk_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend trunk_nets [list $x $net]
    set previous $net
}

proc trunk_net_at {x} {
    set chosen [lindex $::trunk_nets 0 1]
    foreach segment $::trunk_nets {
        if {[lindex $segment 0] <= $x} {
            set chosen [lindex $segment 1]
        }
    }
    return $chosen
}

dict for {label head} $heads {
    lassign $head inst pin x
    [$inst findITerm $pin] connect [trunk_net_at $x]
}
[$mac_mux findITerm B1] connect $previous
utl::info FLW 73 [format "trunk of %d buffers, pitch %.1f um" $trunk_segments [expr {double($pitch) / $dbu}]]

# Double spacing keeps neighbours off the trunk. A double width breaks the
# rule that no M4 or M5 wire is an even multiple of the minimum width, and
# extraction gives a wider M6 wire the resistance of a narrow one. Three
# free M6 tracks on each side, with clock wires on M5 to M7 only, stopped
# the global router (GRT-0228) in run r08.
create_ndr -name clock_trunk -spacing {*2}
foreach segment $trunk_nets {
    assign_ndr -ndr clock_trunk -net [[lindex $segment 1] getName]
}

# --------------------------------------------------------------------------
# Region trees
# --------------------------------------------------------------------------
set tree_nets {clk_mac_root}
dict for {label head} $heads {
    lassign $head inst pin x
    set output [expr {$pin eq "CLK" ? "GCLK" : "Y"}]
    lappend tree_nets [[[$inst findITerm $output] getNet] getName]
}
# Clusters of up to 20 sinks within 25 um, and buffers 100 um apart. At 30
# sinks within 40 um (run r06) 140 leaf pins saw up to 155 ps of slew at the
# typical corner, against a limit of 60 ps.
clock_tree_synthesis \
    -clk_nets $tree_nets \
    -buf_list $tree_buffers \
    -root_buf $tree_root \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 25 \
    -distance_between_buffers 100

# Each macro gets a leaf buffer of its own for both clock pins, fed from
# the net that feeds the nearest leaf of region B's gates, so it is clocked
# with the flops beside it. The two pins take 50 fF, hence the strong buffer.
set leaves {}
dict for {label head} $heads {
    if {[dict get $head_group $label] eq "B"} {
        lappend leaves {*}[leaf_buffers [[[lindex $head 0] findITerm GCLK] getNet]]
    }
}
set macros {}
foreach iterm $macro_pins {
    dict lappend macros [$iterm getInst] $iterm
}
dict for {macro pins} $macros {
    set pin_box [[lindex $pins 0] getBBox]
    set px [$pin_box xMin]
    set py [$pin_box yMin]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign [center $leaf] lx ly
        set distance [expr {abs($lx - $px) + abs($ly - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set name  [string map {\\ {} [ _ ] _ . _} [$macro getName]]
    set leaf  [new_buffer $leaf_master clk_macro_buffer_$name [expr {$px - [um 3.0]}] $py]
    set net   [odb::dbNet_create $block clk_macro_$name]
    $net setSigType CLOCK
    [$leaf findITerm A] connect [[$best findITerm A] getNet]
    [$leaf findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
}
utl::info FLW 74 "[llength $macro_pins] SRAM clock pins on [dict size $macros] leaves of region B"

# --------------------------------------------------------------------------
# Latency of each head
# --------------------------------------------------------------------------
# The tree builder renames the nets below each head, so each group is
# traced from its head's output pin.
set head_roots {}
dict for {label head} $heads {
    lassign $head inst pin x
    set output [expr {$pin eq "CLK" ? "GCLK" : "Y"}]
    lappend head_roots $label [$inst findITerm $output]
}

proc head_members {} {
    set members {}
    foreach {label root} $::head_roots {
        foreach iterm [tree_sinks [$root getNet]] {
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            dict lappend members $label $pin
        }
    }
    return $members
}

proc mean_latency {pins} {
    set sum 0.0
    foreach name $pins {
        set sum [expr {$sum + [get_property [sta::find_pin $name] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Trunk and trees are estimated apart: each head's input arrival with the
# trunk's wire values, and the rest with those of the trees.
proc head_latency {members} {
    set_wire_rc -clock -resistance $::clock_wire_resistance -capacitance $::trunk_wire_capacitance
    estimate_parasitics -placement
    set trunk {}
    dict for {label head} $::heads {
        lassign $head inst pin x
        dict set trunk $label [get_property [sta::find_pin [$inst getName]/$pin] arrival_max_rise]
    }

    set_wire_rc -clock -resistance $::clock_wire_resistance -capacitance $::clock_wire_capacitance
    estimate_parasitics -placement
    set latency {}
    dict for {label pins} $members {
        lassign [dict get $::heads $label] inst pin x
        set at_in [get_property [sta::find_pin [$inst getName]/$pin] arrival_max_rise]
        dict set latency $label [expr {[dict get $trunk $label] + [mean_latency $pins] - $at_in}]
    }
    return $latency
}

proc region_latency {latency members} {
    set by_region {}
    dict for {label pins} $members {
        set region [dict get $::head_group $label]
        set count [llength $pins]
        set sum [expr {[dict get $latency $label] * $count}]
        if {[dict exists $by_region $region]} {
            lassign [dict get $by_region $region] previous_count previous_sum
            set count [expr {$count + $previous_count}]
            set sum [expr {$sum + $previous_sum}]
        }
        dict set by_region $region [list $count $sum]
    }
    set result {}
    dict for {region figures} $by_region {
        lassign $figures count sum
        dict set result $region [list $count [expr {$sum / $count}]]
    }
    return $result
}

set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance

# --------------------------------------------------------------------------
# Balance
# --------------------------------------------------------------------------
# Each head is delayed to its region's planned latency, as the placed
# estimate gives it, by a chain of delay buffers ahead of the head, over
# three rounds.
set members [head_members]
set chains  {}
for {set round 0} {$round < 3} {incr round} {
    set latency [head_latency $members]
    set changed 0
    dict for {label value} $latency {
        set target [dict get $clock_plan_estimate [dict get $head_group $label]]
        utl::info FLW 75 [format "round %d %-4s %6.1f ps, plan %6.1f ps" $round $label $value $target]
        set short [expr {int(floor(($target - $value) / $balance_step_ps + 0.5))}]
        if {$target - $value < $balance_slack_ps || $short < 1} {
            continue
        }

        # Lengthen the head's chain by the shortfall.
        lassign [dict get $heads $label] inst pin x
        set iterm  [$inst findITerm $pin]
        set source [$iterm getNet]
        $iterm disconnect
        lassign [center $inst] hx hy
        set count [expr {[dict exists $chains $label] ? [dict get $chains $label] : 0}]
        for {set i 0} {$i < $short} {incr i} {
            set delay [new_buffer $delay_master clk_balance_buffer_${label}_$count $hx [expr {$hy + [um 0.27]}]]
            [$delay findITerm A] connect $source
            set source [odb::dbNet_create $block clk_balance_${label}_$count]
            $source setSigType CLOCK
            [$delay findITerm Y] connect $source
            incr count
        }
        $iterm connect $source
        dict set chains $label $count
        incr changed
    }
    if {!$changed} {
        break
    }
}
dict for {label count} $chains {
    utl::info FLW 76 "$label: $count delay buffers ahead of its head"
}

# --------------------------------------------------------------------------
# Legalization
# --------------------------------------------------------------------------
connect_supplies
detailed_placement
check_placement -verbose

set latency [head_latency $members]
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $trunk_wire_capacitance
estimate_parasitics -placement
set root_arrival [get_property [sta::find_pin [$root_mux getName]/Y] arrival_max_rise]
set trunk_arrival {}
dict for {label head} $heads {
    lassign $head inst pin x
    dict set trunk_arrival $label [get_property [sta::find_pin [$inst getName]/$pin] arrival_max_rise]
}
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
estimate_parasitics -placement
dict for {label value} $latency {
    lassign [dict get $heads $label] inst pin x
    set output [expr {$pin eq "CLK" ? "GCLK" : "Y"}]
    set at_in  [get_property [sta::find_pin [$inst getName]/$pin] arrival_max_rise]
    set at_out [get_property [sta::find_pin [$inst getName]/$output] arrival_max_rise]
    utl::info FLW 77 [format "placed latency %-4s %6.1f ps: root %5.1f, head input %5.1f, gate %5.1f, tree %5.1f" \
        $label $value $root_arrival [dict get $trunk_arrival $label] [expr {$at_out - $at_in}] \
        [expr {$value - [dict get $trunk_arrival $label] - ($at_out - $at_in)}]]
}
dict for {region figures} [region_latency $latency $members] {
    lassign $figures count value
    utl::info FLW 79 [format "placed latency of region %-4s %6.1f ps over %d sinks, plan %6.1f ps" \
        $region $value $count [dict get $clock_plan_estimate $region]]
}
report_clock_skew -setup
report_clock_skew -hold

save_stage 4_2_cts
