# ==========================================================================
# clock_latency.tcl : clock latency, skew and gating share report
# ==========================================================================

# Reads the routed database at the slow corner, extracts it, and judges the
# built tree against the trunk plan. Prints CLOCK LATENCY PASS or FAIL last.

source flow/settings.tcl
set database [expr {[info exists ::env(LATENCY_DB)] ? $::env(LATENCY_DB) : "$results_dir/6_final.odb"}]
set report   [expr {[info exists ::env(LATENCY_REPORT)] ? $::env(LATENCY_REPORT) : "$reports_dir/clock_latency.rpt"}]

# --------------------------------------------------------------------------
# Plan and limits (ps)
# --------------------------------------------------------------------------
# Planned latency of each region from doc/plan.rst section 10, extracted.
set plan {
    A     280
    B     285
    C     300
    D     320
    cfg   305
    east  325
}
set plan_window    25.0
set ln_insertion   350.0
set cfg_insertion  420.0
set ln_skew        80.0
set gated_share    85.0
set port_offset    35.0

# A regional gate may have clones, named after it, which count as the gate.
set gate_heads {
    A     u_clock_reset.u_gate_a.u_icg
    B     u_clock_reset.u_gate_b.u_icg
    C     u_clock_reset.u_gate_c.u_icg
    D     u_clock_reset.u_gate_d.u_icg
    cfg   u_clock_reset.u_gate_cfg.u_icg
}
set tap_heads {
    west  {clk_free_west_tap Y}
    east  {clk_free_east_tap Y}
}

# Port registers, by interface, and whether they capture an input or
# launch an output.
set port_groups {
    adc       {in  {adc_data* adc_valid}}
    cfg_sync  {in  cfg_sync}
    vga       {out {vga_code* vga_update}}
    fec       {out fec_*}
}

# --------------------------------------------------------------------------
# Database, slow corner and parasitics
# --------------------------------------------------------------------------
set failures {}
proc fail {text} {
    lappend ::failures $text
}

if {![file exists $database]} {
    puts "missing database $database"
    puts "CLOCK LATENCY FAIL"
    exit 1
}

source flow/common.tcl
read_libraries
read_db $database
set ::clock_tree_built 1
read_constraints
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# The timer sees the extracted network only through a SPEF.
set spef $build_dir/clock_latency.spef
write_spef $spef
read_spef $spef
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Sinks of each group
# --------------------------------------------------------------------------
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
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

# Each head is a gate, a clone of a gate, or a tap; its group is the region.
set heads {}
dict for {group name} $gate_heads {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "no head $name for group $group"
        continue
    }
    dict set heads $group [list $inst GCLK $group]
    foreach clone [$block getInsts] {
        if {[string match "${name}_clone_*" [$clone getName]]} {
            set label "$group[string range [$clone getName] [string length "${name}_clone_"] end]"
            dict set heads $label [list $clone GCLK $group]
        }
    }
}
dict for {group head} $tap_heads {
    lassign $head name pin
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        dict set heads $group [list $inst $pin $group]
    }
}

set groups {}
set head_sinks {}
dict for {label head} $heads {
    lassign $head inst pin group
    set sinks [tree_sinks [[$inst findITerm $pin] getNet]]
    dict set head_sinks $label $sinks
    dict lappend groups $group {*}$sinks
}

# --------------------------------------------------------------------------
# Arrivals
# --------------------------------------------------------------------------
# Late arrivals of the rising edge, with the SDC's derates, at each sink's
# clock pin.
set latency {}
set all_ln  {}
dict for {group sinks} $groups {
    set arrivals {}
    foreach iterm $sinks {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} {
            fail "no timing pin for [[$iterm getInst] getName]"
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            fail "no arrival at [[$iterm getInst] getName]"
            continue
        }
        lappend arrivals $arrival
    }
    if {![llength $arrivals]} {
        fail "group $group has no sinks with an arrival"
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set latency $group [list [llength $arrivals] $mean \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    if {$group ne "cfg"} {
        lappend all_ln {*}$arrivals
    }
}

# --------------------------------------------------------------------------
# Split of each group's latency
# --------------------------------------------------------------------------
# Root is the root mux output, trunk the trunk buffer that feeds the head's
# chain, balance the delay buffers ahead of the head, gate the head itself
# and tree the mean from the head's output to the sinks.
proc arrival {inst pin} {
    return [get_property [sta::find_pin "[$inst getName]/$pin"] arrival_max_rise]
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

# Mean, earliest and latest arrival over a head's sinks.
proc sink_arrivals {sinks} {
    set values {}
    foreach iterm $sinks {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne "NULL" && $pin ne ""} {
            lappend values [get_property $pin arrival_max_rise]
        }
    }
    if {![llength $values]} {
        return {0.0 0.0 0.0}
    }
    return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set split {}
set root_mux [$block findInst u_clock_reset.u_root_mux.u_clock_ao]
dict for {label head} $heads {
    lassign $head inst pin group
    if {![dict exists $latency $group] || $root_mux eq "NULL" || ![llength [dict get $head_sinks $label]]} {
        continue
    }
    set input [expr {$pin eq "GCLK" ? "CLK" : "A"}]
    set source [driver_inst [[$inst findITerm $input] getNet]]
    while {$source ne "NULL" && [string match clk_balance_* [$source getName]]} {
        set source [driver_inst [[$source findITerm A] getNet]]
    }
    if {$source eq "NULL" || ![string match clk_trunk_* [$source getName]]} {
        fail "no trunk buffer ahead of head $label"
        continue
    }
    set at_root  [arrival $root_mux Y]
    set at_trunk [arrival $source Y]
    set at_in    [arrival $inst $input]
    set at_out   [arrival $inst $pin]
    lassign [sink_arrivals [dict get $head_sinks $label]] mean low high
    dict set split $label [list $at_root [expr {$at_trunk - $at_root}] [expr {$at_in - $at_trunk}] \
        [expr {$at_out - $at_in}] [expr {$mean - $at_out}] $mean $low $high [$source getName]]
}

# --------------------------------------------------------------------------
# Port registers
# --------------------------------------------------------------------------
# The registers next to each interface's pins: the flops that an input
# port reaches, or that drive an output port, through buffers and
# inverters only (port and hold buffers, and the inverter behind a flop's
# QN). Their mean arrival is judged against the mean over every clk_ln sink.
proc is_flop {inst} {
    return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc port_registers {bterm direction} {
    set found {}
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 20 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {$direction eq "in" && [$iterm isInputSignal]} {
                    if {[is_flop $inst]} {
                        lappend found $inst
                    } elseif {[is_buffer $inst]} {
                        lappend next [[$inst findITerm Y] getNet]
                    }
                } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
                    if {[is_flop $inst]} {
                        lappend found $inst
                    } elseif {[is_buffer $inst]} {
                        lappend next [[$inst findITerm A] getNet]
                    }
                }
            }
        }
        set nets {}
        foreach net $next {
            if {$net ne "NULL"} {
                lappend nets $net
            }
        }
    }
    return $found
}

set port_latency {}
dict for {name entry} $port_groups {
    lassign $entry direction patterns
    set registers {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend registers {*}[port_registers $bterm $direction]
                break
            }
        }
    }
    set sum 0.0
    set count 0
    foreach inst [lsort -unique $registers] {
        set pin [sta::find_pin "[$inst getName]/CLK"]
        if {$pin eq "" || $pin eq "NULL"} {
            continue
        }
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {!$count} {
        fail "no registers found for the $name ports"
        continue
    }
    dict set port_latency $name [list $count [expr {$sum / $count}]]
}

# --------------------------------------------------------------------------
# Flops behind the regional gates
# --------------------------------------------------------------------------
set flops 0
set gated 0
foreach inst [$block getInsts] {
    if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
        incr flops
    }
}
foreach group {A B C D} {
    if {[dict exists $groups $group]} {
        foreach iterm [dict get $groups $group] {
            if {[regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                incr gated
            }
        }
    }
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
set out [open $report w]
proc line {text} {
    puts $::out $text
    puts $text
}

line "Clock latency at the slow corner, extracted, late rising arrivals (ps)"
line [format "  %-6s %6s %8s %8s %8s %8s %8s" group sinks mean min max plan delta]
dict for {group figures} $latency {
    lassign $figures count mean low high
    set delta "-"
    set target "-"
    if {[dict exists $plan $group]} {
        set target [dict get $plan $group]
        set delta  [format "%+.1f" [expr {$mean - $target}]]
        if {abs($mean - $target) > $plan_window} {
            fail [format "group %s latency %.1f ps is %s ps from the plan" $group $mean $delta]
        }
    }
    line [format "  %-6s %6d %8.1f %8.1f %8.1f %8s %8s" $group $count $mean $low $high $target $delta]
}
line ""

line "Split of the mean latency of each head, and its earliest and latest sink (ps)"
line [format "  %-6s %7s %7s %8s %7s %7s %7s %7s %7s  %s" head root trunk balance gate tree mean min max "trunk tap"]
dict for {label figures} $split {
    lassign $figures root trunk balance gate tree mean low high tap
    line [format "  %-6s %7.1f %7.1f %8.1f %7.1f %7.1f %7.1f %7.1f %7.1f  %s" \
        $label $root $trunk $balance $gate $tree $mean $low $high $tap]
}
line ""

if {[llength $all_ln]} {
    set insertion [tcl::mathfunc::max {*}$all_ln]
    set skew      [expr {$insertion - [tcl::mathfunc::min {*}$all_ln]}]
    line [format "  %-36s %8.1f ps   limit %6.1f" "clk_ln insertion (latest sink)" $insertion $ln_insertion]
    line [format "  %-36s %8.1f ps   limit %6.1f" "clk_ln skew over every sink" $skew $ln_skew]
    if {$insertion > $ln_insertion} {
        fail [format "clk_ln insertion %.1f ps" $insertion]
    }
    if {$skew > $ln_skew} {
        fail [format "clk_ln skew %.1f ps" $skew]
    }
} else {
    fail "no clk_ln sinks"
}
if {[dict exists $latency cfg]} {
    set insertion [lindex [dict get $latency cfg] 3]
    line [format "  %-36s %8.1f ps   limit %6.1f" "clk_cfg insertion (latest sink)" $insertion $cfg_insertion]
    if {$insertion > $cfg_insertion} {
        fail [format "clk_cfg insertion %.1f ps" $insertion]
    }
}
if {[llength $all_ln]} {
    set ln_mean [expr {[tcl::mathop::+ {*}$all_ln] / [llength $all_ln]}]
    line [format "  %-36s %8.1f ps" "clk_ln mean over every sink" $ln_mean]
    dict for {name figures} $port_latency {
        lassign $figures count mean
        set offset [expr {$mean - $ln_mean}]
        line [format "  %-36s %8.1f ps   %+6.1f ps from the mean, limit %4.1f (%d registers)" \
            "$name port registers" $mean $offset $port_offset $count]
        if {abs($offset) > $port_offset} {
            fail [format "%s port registers %+.1f ps from the clk_ln mean" $name $offset]
        }
    }
}
set share [expr {$flops ? 100.0 * $gated / $flops : 0.0}]
line [format "  %-36s %8.1f %%    limit %6.1f (%d of %d flops)" "flops behind regional gates" \
    $share $gated_share $gated $flops]
if {$share < $gated_share} {
    fail [format "gated share %.1f %%" $share]
}
line ""

foreach text $failures {
    line "  miss: $text"
}
if {[llength $failures]} {
    line "CLOCK LATENCY FAIL"
    close $out
    exit 1
}
line "CLOCK LATENCY PASS"
close $out
