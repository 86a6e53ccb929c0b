# ==========================================================================
# clock_latency_corner.tcl : clock arrivals and gate enable slack, one corner
# ==========================================================================

# scripts/clock_latency.tcl runs this once for each corner and sets the
# LATENCY_ variables read here.

source flow/common.tcl
source flow/clock_settings.tcl
source flow/extract.tcl

set corner       $::env(LATENCY_CORNER)
set database     $::env(LATENCY_DB)
set estimate     $::env(LATENCY_ESTIMATE)
set spef         $::env(LATENCY_SPEF)
set heads_file   $::env(LATENCY_HEADS)
set figures_file $::env(LATENCY_FIGURES)

# --------------------------------------------------------------------------
# Clock structure
# --------------------------------------------------------------------------
set root_name      u_clock_reset.u_root_mux.u_clock_ao
set mac_mux_name   u_clock_reset.u_mac_mux.u_clock_ao
set gate_heads {
    A    u_clock_reset.u_gate_a.u_icg
    B    u_clock_reset.u_gate_b.u_icg
    C    u_clock_reset.u_gate_c.u_icg
    D    u_clock_reset.u_gate_d.u_icg
    cfg  u_clock_reset.u_gate_cfg.u_icg
}
set free_heads     clk_free_head_*
set stage_patterns {clk_express_* clk_split_*}
set delay_cells    clk_delay_*

# Port registers, by interface, and whether they capture an input or
# launch an output.
set port_groups {
    adc       {in  {adc_data* adc_valid}}
    cfg_sync  {in  cfg_sync}
    vga       {out {vga_code* vga_update}}
    fec       {out fec_*}
}

# --------------------------------------------------------------------------
# Corner views
# --------------------------------------------------------------------------
# lib_files names the slow views, with the gate copies that common.tcl
# makes of the sequential views. The other corners' views have _TT_ or _FF_
# for _SS_ in their names; common.tcl makes the fast gate copies, and the
# typical ones are made here in the same way. The SRAM has one typical view
# for every corner.
if {$corner ni {SS TT FF}} {
    error "LATENCY_CORNER is $corner, not SS, TT or FF"
}
set views {}
foreach lib $lib_files {
    set view [string map [list _SS_ _${corner}_] $lib]
    if {$corner ne "SS" && $view eq $lib && [file tail $lib] ne "$sram_master.lib"} {
        error "$lib has no $corner view"
    }
    if {$corner eq "TT" && [file dirname $lib] eq "$build_dir/lib"} {
        gate_library $platform_dir/lib/NLDM/[file tail $view] $view
    }
    if {![file exists $view]} {
        error "missing view $view"
    }
    lappend views $view
}
set lib_files $views

# --------------------------------------------------------------------------
# Database and parasitics
# --------------------------------------------------------------------------
read_libraries
read_db $database
set ::clock_tree_built 1
read_constraints

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set root_mux [$block findInst $root_name]
if {$root_mux eq "NULL"} {
    error "no root mux $root_name in $database"
}

# The slow session extracts the routed layout, and the others read its
# SPEF. The timer sees the extracted network only through a SPEF.
if {!$estimate} {
    if {[[[$root_mux findITerm Y] getNet] getWire] eq "NULL"} {
        error "$database has no routed clock wires; LATENCY_ESTIMATE=1 estimates a placed database"
    }
    if {$corner eq "SS"} {
        extract_routed $spef
    } elseif {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
        error "no extraction $spef of $database from the slow session"
    }
    read_spef $spef
}
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Helpers
# --------------------------------------------------------------------------
set problems {}

# Late rising arrival at a pin, or "" where the pin or a clock arrival is
# missing.
proc arrival {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        return ""
    }
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

# Count, mean, least and greatest of a list.
proc stats {values} {
    if {![llength $values]} {
        return {0 0.0 0.0 0.0}
    }
    return [list [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Every sink below a clock net, through buffers, inverters and clock gates.
# The tree builder's dummy loads (CKINVDC cells without an output net) and
# the clk_mac mux, which takes clk_shift from the east tap, are no sinks.
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$inst getName] eq $::mac_mux_name} {
            continue
        }
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set output Y
        } elseif {[string match ICG* $master]} {
            set output GCLK
        } else {
            lappend sinks $iterm
            continue
        }
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} {
            lappend sinks {*}[clock_sinks $next]
        }
    }
    return $sinks
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_flop {inst} {
    return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# --------------------------------------------------------------------------
# Heads
# --------------------------------------------------------------------------
# Labels and taps come from the clock stage's list of heads where the build
# has one, and otherwise from each head's name and location.
set listed {}
if {[file exists $heads_file]} {
    set in [open $heads_file]
    foreach line [split [read $in] "\n"] {
        if {[regexp {^\s*(#.*)?$} $line] || [regexp {^head\s+region\s} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+(\S+)\s+(\d+)\s+\d+\s+\S+\s+\S+\s+(\S+)\s*$} $line -> label region tap instance]} {
            lappend problems "unread line in $heads_file: $line"
            continue
        }
        dict set listed $instance [list $label $tap]
    }
    close $in
}

set core_box   [$block getCoreArea]
set band_width [expr {double([$core_box xMax] - [$core_box xMin]) / $clock_tap_count}]

set found       {}
set stage_names {}
set flop_pins   {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_flop $inst]} {
        lappend flop_pins $name/CLK
    }
    if {[string match $free_heads $name]} {
        dict set found $name [list $inst ungated A Y]
    }
    dict for {group gate} $gate_heads {
        if {$name eq $gate || [string match ${gate}_clone_* $name]} {
            dict set found $name [list $inst $group CLK GCLK]
        }
    }
    foreach pattern $stage_patterns {
        if {[string match $pattern $name]} {
            lappend stage_names $name
        }
    }
}
dict for {group gate} $gate_heads {
    if {![dict exists $found $gate]} {
        lappend problems "no gate $gate for group $group"
    }
}
dict for {name entry} $listed {
    if {![dict exists $found $name]} {
        lappend problems "head [lindex $entry 0] ($name) of $heads_file is not in the database"
    }
}
if {![llength [lsearch -all -glob [dict keys $found] $free_heads]]} {
    lappend problems "no ungated heads ($free_heads)"
}
if {![llength $stage_names]} {
    lappend problems "no distribution buffers ([join $stage_patterns {, }])"
}
set stage_names [lsort -dictionary $stage_names]

# heads: label -> instance, group, tap, input and output pin
set heads {}
dict for {name entry} $found {
    lassign $entry inst group in_pin out_pin
    if {[dict exists $listed $name]} {
        lassign [dict get $listed $name] label tap
    } else {
        set box   [$inst getBBox]
        set x     [expr {([$box xMin] + [$box xMax]) / 2 - [$core_box xMin]}]
        set label $name
        set tap   [expr {min($clock_tap_count - 1, max(0, int($x / $band_width)))}]
    }
    dict set heads $label [dict create instance $name group $group tap $tap in $in_pin out $out_pin]
}

# --------------------------------------------------------------------------
# Sinks
# --------------------------------------------------------------------------
# An SRAM clock pin belongs to the sram group, below whichever head it hangs.
set sink_head  {}
set head_sinks {}
dict for {label head} $heads {
    set inst [$block findInst [dict get $head instance]]
    set net  [[$inst findITerm [dict get $head out]] getNet]
    set sinks {}
    if {$net ne "NULL"} {
        foreach iterm [clock_sinks $net] {
            set group [dict get $head group]
            if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
                set group sram
            }
            set name [pin_name $iterm]
            lappend sinks [list $name $group [is_flop [$iterm getInst]]]
            dict set sink_head $name $label
        }
    }
    if {![llength $sinks]} {
        lappend problems "head $label drives no sinks"
    }
    dict set head_sinks $label $sinks
}

# Every sink below the root mux must lie below a head.
set outside {}
foreach iterm [clock_sinks [[$root_mux findITerm Y] getNet]] {
    if {![dict exists $sink_head [pin_name $iterm]]} {
        lappend outside [pin_name $iterm]
    }
}
if {[llength $outside]} {
    lappend problems [format "%d sinks below the root mux lie below no head (%s)" \
        [llength $outside] [join [lrange $outside 0 2] {, }]]
}

# --------------------------------------------------------------------------
# Distribution
# --------------------------------------------------------------------------
# The estimate takes the distribution at the trunk's wire values and the
# trees at theirs, as the clock stage does: each head's input arrival comes
# from the first estimate, and its tree's arrivals from the second, shifted
# by the difference at the head's input.
if {$estimate} {
    set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $trunk_wire_capacitance
    estimate_parasitics -placement
}
set root_arrival [arrival $root_name/Y]
if {$root_arrival eq ""} {
    lappend problems "no clock arrival at the root mux"
}
set stages {}
foreach name $stage_names {
    set inst [$block findInst $name]
    set box  [$inst getBBox]
    lappend stages [list $name [[$inst getMaster] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [arrival $name/A] [arrival $name/Y]]
}
set inputs {}
dict for {label head} $heads {
    dict set inputs $label [arrival [dict get $head instance]/[dict get $head in]]
}
if {$estimate} {
    set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
    estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# Head and group arrivals
# --------------------------------------------------------------------------
# A head's mean splits into its input arrival, the gate, the delay cells
# between the gate and its tree, and the tree.
set offsets    {}
set figures    {}
set group_all  {}
set ln_all     {}
set unclocked  {}
set gated      0
dict for {label head} $heads {
    set name    [dict get $head instance]
    set inst    [$block findInst $name]
    set input   [dict get $inputs $label]
    set at_in   [arrival $name/[dict get $head in]]
    set at_out  [arrival $name/[dict get $head out]]
    if {$input eq "" || $at_in eq "" || $at_out eq ""} {
        lappend problems "no clock arrival at head $label"
        continue
    }
    set offset [expr {$input - $at_in}]
    dict set offsets $label $offset

    set at_tree $at_out
    set cells   0
    set net     [[$inst findITerm [dict get $head out]] getNet]
    while {$net ne "NULL"} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match $delay_cells [[$iterm getInst] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq "NULL"} {
            break
        }
        set at_tree [arrival [$next getName]/Y]
        if {$at_tree eq ""} {
            lappend problems "no clock arrival at [$next getName]"
            set at_tree $at_out
            break
        }
        incr cells
        set net [[$next findITerm Y] getNet]
    }

    set values {}
    foreach sink [dict get $head_sinks $label] {
        lassign $sink pin group flop
        set value [arrival $pin]
        if {$value eq ""} {
            lappend unclocked $pin
            continue
        }
        set value [expr {$value + $offset}]
        lappend values $value
        dict lappend group_all $group $value
        if {$group ne "cfg"} {
            lappend ln_all $value
        }
        if {$group in {A B C D} && $flop} {
            incr gated
        }
    }
    lassign [stats $values] count mean low high
    dict set figures $label [dict create instance $name group [dict get $head group] \
        tap [dict get $head tap] sinks $count input $input gate [expr {$at_out - $at_in}] \
        delay [expr {$at_tree - $at_out}] cells $cells tree [expr {$mean - $at_tree - $offset}] \
        mean $mean min $low max $high]
}
if {[llength $unclocked]} {
    lappend problems [format "no clock arrival at %d sinks (%s)" [llength $unclocked] \
        [join [lrange $unclocked 0 2] {, }]]
}

# A flop that a removed head or a broken net leaves without a clock is
# below no head and no longer below the root mux.
set stopped [lmap pin $flop_pins {expr {[arrival $pin] eq "" ? $pin : [continue]}}]
if {[llength $stopped]} {
    lappend problems [format "%d flops have no clock arrival (%s)" [llength $stopped] \
        [join [lrange $stopped 0 2] {, }]]
}

set groups {}
dict for {group values} $group_all {
    dict set groups $group [stats $values]
}

# --------------------------------------------------------------------------
# Port registers
# --------------------------------------------------------------------------
# The registers next to each interface's pins: the flops that an input
# port reaches, or that drive an output port, through buffers and
# inverters only (port and hold buffers, and the inverter behind a flop's
# QN).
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
        set nets [lsearch -all -inline -not -exact $next NULL]
    }
    return $found
}

set ports {}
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
    set values {}
    foreach inst [lsort -unique $registers] {
        set pin   "[$inst getName]/CLK"
        set value [arrival $pin]
        if {$value eq ""} {
            lappend problems "no clock arrival at port register $pin"
            continue
        }
        if {![dict exists $sink_head $pin] || ![dict exists $offsets [dict get $sink_head $pin]]} {
            lappend problems "port register $pin lies below no timed head"
            continue
        }
        lappend values [expr {$value + [dict get $offsets [dict get $sink_head $pin]]}]
    }
    if {![llength $values]} {
        lappend problems "no registers found for the $name ports"
        continue
    }
    dict set ports $name [stats $values]
}

# --------------------------------------------------------------------------
# Gate enables
# --------------------------------------------------------------------------
# The clock-gating check of each gate and clone: its enable (ENA) against
# its own clock pin, with the worst path's launching register. An estimate
# times it with the distribution at the clock wire values, which moves the
# launching and the gate's clock alike.
set enables {}
dict for {label head} $heads {
    if {[dict get $head group] eq "ungated"} {
        continue
    }
    set pin [dict get $head instance]/ENA
    set entry {}
    foreach {side check} {max setup min hold} {
        set slack [get_property [sta::find_pin $pin] slack_$side]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            lappend problems "no enable $check check at $label"
            set slack ""
        }
        set launch ""
        foreach path [find_timing_paths -to $pin -path_delay $side -group_path_count 1] {
            set start  [get_full_name [get_property $path startpoint]]
            set launch [string range $start 0 [expr {[string last / $start] - 1}]]
        }
        dict set entry $check $slack
        dict set entry ${check}_launch $launch
    }
    dict set enables $label $entry
}

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------
set result [dict create corner $corner database $database estimate $estimate \
    problems $problems root $root_arrival stages $stages heads $figures groups $groups \
    ln [stats $ln_all] ports $ports flops [llength $flop_pins] gated $gated enables $enables]
set out [open $figures_file.tmp w]
puts $out $result
close $out
file rename -force $figures_file.tmp $figures_file

puts [format "corner %s: %d heads, %d clk_ln sinks, %d problems, figures in %s" \
    $corner [dict size $figures] [llength $ln_all] [llength $problems] $figures_file]
