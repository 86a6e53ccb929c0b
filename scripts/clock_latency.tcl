# ==========================================================================
# clock_latency.tcl : clock latency, skew, gating and gate enable report
# ==========================================================================

source flow/settings.tcl
source flow/clock_settings.tcl

set estimate [expr {[info exists ::env(LATENCY_ESTIMATE)] && $::env(LATENCY_ESTIMATE) eq "1"}]
set stage    [expr {$estimate ? "4_2_cts" : "6_final"}]
set name     [expr {$estimate ? "clock_latency_estimate" : "clock_latency"}]
set database [expr {[info exists ::env(LATENCY_DB)] ? $::env(LATENCY_DB) : "$results_dir/$stage.odb"}]
set report   [expr {[info exists ::env(LATENCY_REPORT)] ? $::env(LATENCY_REPORT) : "$reports_dir/$name.rpt"}]
set heads    [expr {[info exists ::env(LATENCY_HEADS)] ? $::env(LATENCY_HEADS) : "$reports_dir/4_2_clock_heads.txt"}]
set threads  [expr {[info exists ::env(LATENCY_THREADS)] ? $::env(LATENCY_THREADS) : 4}]
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]

# --------------------------------------------------------------------------
# Plan and limits (ps)
# --------------------------------------------------------------------------
# Every clk_ln sink and clk_cfg has one planned latency, clock_plan.
set plan_window      25.0
set ln_insertion     350.0
set ln_skew          80.0
set cfg_insertion    420.0
set gated_share      85.0
set port_offset      35.0

# Clock-stage targets, judged on the estimate of a placed database: they
# keep margin for what routing adds.
set stage_window     10.0
set stage_insertion  325.0
set stage_skew       65.0

if {$estimate} {
    set window    $stage_window
    set insertion $stage_insertion
    set skew      $stage_skew
    set bound     target
} else {
    set window    $plan_window
    set insertion $ln_insertion
    set skew      $ln_skew
    set bound     limit
}
set group_order {A B C D cfg ungated sram}

# --------------------------------------------------------------------------
# Corner sessions
# --------------------------------------------------------------------------
# Each corner is timed in an openroad session of its own, one after another,
# because with several corners loaded the latency of the generated clk_cfg
# mixes them. The slow session extracts the routed layout and writes the
# SPEF that the other two read.
set corners {SS TT FF}
set stem    [file rootname $report]
set spef    $stem.spef
set misses  {}
file mkdir [file dirname $report]
foreach corner $corners {
    file delete ${stem}_$corner.txt
}
file delete $spef

if {![file exists $database]} {
    lappend misses "missing database $database"
} else {
    set ::env(LATENCY_DB)       $database
    set ::env(LATENCY_ESTIMATE) $estimate
    set ::env(LATENCY_SPEF)     $spef
    set ::env(LATENCY_HEADS)    $heads
    set ::env(FLOW_THREADS)     $threads
    foreach corner $corners {
        set ::env(LATENCY_CORNER)  $corner
        set ::env(LATENCY_FIGURES) ${stem}_$corner.txt
        if {[catch {exec $openroad -exit -no_init -threads $threads scripts/clock_latency_corner.tcl \
                        >@ stdout 2>@ stderr} message]} {
            lappend misses "the $corner session stopped ($message); later corners not run"
            break
        }
    }
}

# A corner counts only with a complete figures file from this run.
set figures  {}
set problems {}
foreach corner $corners {
    set file ${stem}_$corner.txt
    if {![file exists $file]} {
        lappend misses "no figures from the $corner session"
        continue
    }
    set in [open $file]
    set data [read $in]
    close $in
    if {[catch {
            expr {[dict get $data corner] eq $corner && [dict get $data database] eq $database
                  && [dict get $data estimate] == $estimate}
        } valid] || !$valid} {
        lappend misses "figures in $file are unreadable or not of this database and mode"
        continue
    }
    dict set figures $corner $data
    lappend problems {*}[dict get $data problems]
}
foreach text [lsort -unique $problems] {
    lappend misses $text
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
set out [open $report w]
proc line {text} {
    puts $::out $text
    puts $text
}

proc stats {values} {
    return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc slack {value} {
    return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

if {$estimate} {
    line "Clock latency at the slow corner (SS), estimated at placement, late rising arrivals (ps)"
    line "  distribution at the trunk wire values, trees at the clock wire values (flow/settings.tcl)"
    line "  enable slack with every clock net at the clock wire values"
} else {
    line "Clock latency at the slow corner (SS), extracted, late rising arrivals (ps)"
}
line "  database $database"
line [format "  plan %.0f ps for every clk_ln and clk_cfg sink, window %.0f ps" $clock_plan $window]
line ""

if {[dict exists $figures SS]} {
    set slow [dict get $figures SS]

    # Groups
    line "Groups"
    line [format "  %-8s %6s %8s %8s %8s %8s" group sinks mean min max delta]
    foreach group $group_order {
        if {![dict exists $slow groups $group]} {
            lappend misses "group $group has no sinks"
            continue
        }
        lassign [dict get $slow groups $group] count mean low high
        set delta [expr {$mean - $clock_plan}]
        line [format "  %-8s %6d %8.1f %8.1f %8.1f %+8.1f" $group $count $mean $low $high $delta]
        if {abs($delta) > $window} {
            lappend misses [format "group %s mean %.1f ps is %+.1f ps from the plan (window %.0f)" \
                $group $mean $delta $window]
        }
    }
    line ""

    # Heads
    set width 6
    dict for {label head} [dict get $slow heads] {
        set width [expr {max($width, [string length $label])}]
    }
    set order [lsort -integer -index 0 [lsort -dictionary -index 1 \
        [lmap {label head} [dict get $slow heads] {list [dict get $head tap] $label}]]]
    line "Heads: input arrival, gate, delay cells, tree to the mean, and the sinks' spread"
    line [format "  %-*s %3s %6s %7s %6s %6s %5s %6s %7s %7s %7s %6s  %s" $width head tap sinks input \
        gate delay cells tree mean min max spread instance]
    set by_tap {}
    foreach pair $order {
        lassign $pair tap label
        set head [dict get $slow heads $label]
        set values [lmap key {sinks input gate delay cells tree mean min max} {dict get $head $key}]
        lassign $values sinks input gate delay cells tree mean low high
        line [format "  %-*s %3d %6d %7.1f %6.1f %6.1f %5d %6.1f %7.1f %7.1f %7.1f %6.1f  %s" \
            $width $label $tap {*}$values [expr {$high - $low}] [dict get $head instance]]
        dict lappend by_tap $tap $input
    }
    line ""

    # Taps
    if {[dict size $by_tap]} {
        line "Taps: input arrival of their heads"
        line [format "  %3s %6s %7s %7s %6s" tap heads min max spread]
        set every {}
        foreach tap [lsort -integer [dict keys $by_tap]] {
            set values [dict get $by_tap $tap]
            lappend every {*}$values
            lassign [stats $values] mean low high
            line [format "  %3d %6d %7.1f %7.1f %6.1f" $tap [llength $values] $low $high [expr {$high - $low}]]
        }
        lassign [stats $every] mean low high
        line [format "  spread between taps %.1f ps (%.1f to %.1f)" [expr {$high - $low}] $low $high]
        line ""
    }

    # Distribution
    line "Distribution: input and output arrival of each stage"
    line [format "  %-24s %-22s %7s %7s %7s %6s" stage master x_um in out delay]
    set root [dict get $slow root]
    if {$root ne ""} {
        line [format "  %-24s %-22s %7s %7s %7.1f %6s" root_mux - - - $root -]
    }
    foreach stage [dict get $slow stages] {
        lassign $stage stage_name master x at_in at_out
        if {$at_in eq "" || $at_out eq ""} {
            lappend misses "no clock arrival at $stage_name"
            continue
        }
        line [format "  %-24s %-22s %7.1f %7.1f %7.1f %6.1f" $stage_name $master $x $at_in $at_out \
            [expr {$at_out - $at_in}]]
    }
    line ""
}

# Enables
set enable_rows {}
foreach corner $corners {
    if {[dict exists $figures $corner]} {
        dict for {label entry} [dict get $figures $corner enables] {
            dict set enable_rows $label $corner $entry
        }
    }
}
set worst {}
if {[dict size $enable_rows]} {
    set width 8
    foreach label [dict keys $enable_rows] {
        set width [expr {max($width, [string length $label])}]
    }
    line "Gate enables: clock-gating setup and hold slack on ENA at each corner (ps)"
    line [format "  %-*s %7s %7s %7s  %7s %7s %7s  %-42s %s" $width head "setup SS" TT FF "hold SS" TT FF \
        "setup launch (SS)" "hold launch (FF)"]
    foreach label [lsort -dictionary [dict keys $enable_rows]] {
        set row [dict get $enable_rows $label]
        set cells {}
        foreach check {setup hold} {
            foreach corner $corners {
                set value ""
                if {[dict exists $row $corner $check]} {
                    set value [dict get $row $corner $check]
                }
                lappend cells [slack $value]
                if {$value eq ""} {
                    continue
                }
                if {![dict exists $worst $corner $check] || $value < [dict get $worst $corner $check]} {
                    dict set worst $corner $check $value
                }
                if {$value < 0} {
                    lappend misses [format "enable %s slack of %s at %s is %.1f ps" $check $label $corner $value]
                }
            }
        }
        set setup_launch [expr {[dict exists $row SS setup_launch] ? [dict get $row SS setup_launch] : "-"}]
        set hold_launch  [expr {[dict exists $row FF hold_launch] ? [dict get $row FF hold_launch] : "-"}]
        line [format "  %-*s %7s %7s %7s  %7s %7s %7s  %-42s %s" $width $label {*}$cells $setup_launch $hold_launch]
    }
    line ""
}

# Totals
line "Totals"
if {[dict exists $figures SS]} {
    lassign [dict get $slow ln] count mean low high
    if {$count} {
        line [format "  %-38s %8.1f ps   %s %5.1f" "clk_ln insertion (latest sink)" $high $bound $insertion]
        line [format "  %-38s %8.1f ps   %s %5.1f (%d sinks)" "clk_ln skew over every sink" \
            [expr {$high - $low}] $bound $skew $count]
        line [format "  %-38s %8.1f ps" "clk_ln mean over every sink" $mean]
        if {$high > $insertion} {
            lappend misses [format "clk_ln insertion %.1f ps (%s %.0f)" $high $bound $insertion]
        }
        if {$high - $low > $skew} {
            lappend misses [format "clk_ln skew %.1f ps (%s %.0f)" [expr {$high - $low}] $bound $skew]
        }
    } else {
        lappend misses "no clk_ln sinks"
    }
    if {[dict exists $slow groups cfg]} {
        set latest [lindex [dict get $slow groups cfg] 3]
        line [format "  %-38s %8.1f ps   limit %5.1f" "clk_cfg insertion (latest sink)" $latest $cfg_insertion]
        if {$latest > $cfg_insertion} {
            lappend misses [format "clk_cfg insertion %.1f ps" $latest]
        }
    }
    dict for {port entry} [expr {$count ? [dict get $slow ports] : {}}] {
        lassign $entry registers port_mean
        set offset [expr {$port_mean - $mean}]
        line [format "  %-38s %8.1f ps   %+6.1f from the mean, limit %4.1f (%d registers)" \
            "$port port registers" $port_mean $offset $port_offset $registers]
        if {abs($offset) > $port_offset} {
            lappend misses [format "%s port registers %+.1f ps from the clk_ln mean" $port $offset]
        }
    }
    set flops [dict get $slow flops]
    set gated [dict get $slow gated]
    set share [expr {$flops ? 100.0 * $gated / $flops : 0.0}]
    line [format "  %-38s %8.1f %%    limit %5.1f (%d of %d flops)" "flops behind the regional gates" \
        $share $gated_share $gated $flops]
    if {$share < $gated_share} {
        lappend misses [format "gated share %.1f %%" $share]
    }
}
foreach corner $corners {
    if {[dict exists $worst $corner]} {
        set least [lmap check {setup hold} {
            slack [expr {[dict exists $worst $corner $check] ? [dict get $worst $corner $check] : ""}]
        }]
        line [format "  %-38s %8s ps   hold %s ps" "worst enable slack at $corner, setup" {*}$least]
    }
}
line ""

foreach text $misses {
    line "  miss: $text"
}
if {[llength $misses]} {
    line "CLOCK LATENCY FAIL"
    close $out
    exit 1
}
line "CLOCK LATENCY PASS"
close $out
