# ==========================================================================
# views_sdc.tcl : one mode's port constraints written for the top
# ==========================================================================

# Setup budgets take the late corner's arrivals and hold budgets the early
# corner's. The data files are written by flow/views_timing.tcl.
lassign $argv mode late_data early_data output options

# Each corner may pick another reference register, so those are left out
# when the two files are held to the same constraints.
proc without_references {entries} {
    lmap entry $entries {
        lassign $entry command words
        list $command [lmap word $words {expr {[lindex $word 0] eq "Pin" ? "Pin" : $word}}]
    }
}

source $early_data
set early_corner  $corner
set early_offsets $offsets
set early_record  [without_references $recorded]
source $late_data
set late_corner   $corner
set late_offsets  $offsets
if {[without_references $recorded] ne $early_record} {
    error "$late_data and $early_data record different constraints"
}

# --------------------------------------------------------------------------
# Names
# --------------------------------------------------------------------------
set widths {}
dict for {name direction} $ports {
    if {[regexp {^(.+)\[\d+\]$} $name -> base]} {
        dict incr widths $base
    }
}

# A whole bus is written as base[*].
proc port_list {names} {
    set buses  {}
    set single {}
    foreach name $names {
        if {[regexp {^(.+)\[\d+\]$} $name -> base]} {
            dict lappend buses $base $name
        } else {
            lappend single $name
        }
    }
    dict for {base bits} $buses {
        if {[llength [lsort -unique $bits]] == [dict get $::widths $base]} {
            lappend single "$base\[*\]"
        } else {
            lappend single {*}$bits
        }
    }
    return "\[get_ports {[join [lsort -dictionary $single]]}\]"
}

proc object_text {kind names} {
    switch -- $kind {
        value   { return $names }
        Port    { return [port_list $names] }
        Clock   { return "\[get_clocks {[join [lsort $names]]}\]" }
        default { return "" }
    }
}

# A command on inner pins, instances or library cells stays inside.
proc command_text {command words} {
    set text $command
    foreach word $words {
        lassign $word kind names
        set object [object_text $kind $names]
        if {$object eq ""} {
            return ""
        }
        append text " $object"
    }
    return $text
}

proc entries {commands} {
    set found {}
    foreach entry $::recorded {
        if {[lindex $entry 0] in $commands} {
            lappend found $entry
        }
    }
    return $found
}

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
set real_clocks    {}
set virtual_clocks {}
dict for {name clock} $clocks {
    set sources [dict get $clock sources]
    set outside 1
    foreach source $sources {
        if {![dict exists $ports $source]} {
            set outside 0
        }
    }
    if {$outside} {
        lappend real_clocks $name
    } else {
        lappend virtual_clocks $name
    }
}

proc clock_text {name clock {sources {}}} {
    set period   [format %.1f [dict get $clock period]]
    set waveform [lmap edge [dict get $clock waveform] {format %.2f [expr {$edge * 1e12}]}]
    set text "create_clock -name $name -period $period -waveform {$waveform}"
    if {[llength $sources]} {
        append text " [port_list $sources]"
    }
    return $text
}

# The master of a clock made inside the block is the port clock whose
# period divides its own.
proc master_of {name} {
    set period [dict get $::clocks $name period]
    set found {}
    foreach other $::real_clocks {
        set ratio [expr {$period / [dict get $::clocks $other period]}]
        if {$ratio >= 2 && abs($ratio - round($ratio)) < 1e-6} {
            lappend found $other [expr {round($ratio)}]
        }
    }
    if {[llength $found] != 2} {
        error "no single master clock for $name"
    }
    return $found
}

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
# The block's budgets count from a reference register's clock arrival. Here
# they count from the clock pin, so that arrival is added to input delays
# and taken from output delays.
proc delay_lines {entry} {
    lassign $entry command words
    set clock ""
    set sides {max min}
    set value ""
    set names {}
    set referenced 0
    for {set index 0} {$index < [llength $words]} {incr index} {
        lassign [lindex $words $index] kind text
        switch -- $kind {
            Port  { set names $text }
            Pin   { set referenced 1 }
            value {
                switch -- $text {
                    -clock          { incr index; set clock [lindex $words $index 1] }
                    -reference_pin  {}
                    -max            { set sides max }
                    -min            { set sides min }
                    -add_delay      {}
                    default {
                        if {![string is double -strict $text]} {
                            error "$command: unexpected argument $text"
                        }
                        set value $text
                    }
                }
            }
            default { error "$command: unexpected $kind object" }
        }
    }
    if {$clock eq "" || $value eq "" || ![llength $names]} {
        error "$command: no clock, value or port in $words"
    }
    set lines {}
    foreach side $sides {
        set offset 0.0
        if {$referenced} {
            set offsets [expr {$side eq "max" ? $::late_offsets : $::early_offsets}]
            set offset [dict get $offsets $clock $side]
        }
        set delay [expr {$command eq "set_input_delay" ? $value + $offset : $value - $offset}]
        lappend lines [format "%s -clock %s -%s %.1f %s" $command $clock $side $delay [port_list $names]]
    }
    return $lines
}

# --------------------------------------------------------------------------
# File
# --------------------------------------------------------------------------
set lines {}
proc line {{text ""}} {
    lappend ::lines $text
}
proc rule {title} {
    line
    line "# [string repeat - 74]"
    line "# $title"
    line "# [string repeat - 74]"
}

line "# [string repeat = 74]"
set mode_name [dict get {func functional shift "scan shift"} $mode]
line "# [file tail $output] : bwr $mode_name mode constraints for the top (ps, fF)"
line "# [string repeat = 74]"
line
line "# Written by flow/views_sdc.tcl from constraints/bwr_$mode.sdc and the"
line "# routed block's clock arrivals: setup budgets at $late_corner, hold budgets at"
line "# $early_corner. make views writes it again, so it is not edited by hand."

rule Clocks
foreach name $real_clocks {
    line [clock_text $name [dict get $clocks $name] [dict get $clocks $name sources]]
}
if {[llength $real_clocks]} {
    line "set_propagated_clock \[get_clocks {$real_clocks}\]"
}
foreach name $virtual_clocks {
    lassign [master_of $name] master ratio
    line
    set ordinal [dict get {2 second 3 third 4 fourth} $ratio]
    line "# $name is made inside the block from every $ordinal $master edge, and the"
    line "# abstract times its registers on $master. This virtual clock stands for the"
    line "# same phase outside the block."
    line [clock_text $name [dict get $clocks $name]]
}

rule Mode
foreach entry [entries set_case_analysis] {
    set text [command_text {*}$entry]
    if {$text ne ""} {
        line $text
    }
}

rule "Margins, drivers and loads"
set commands {set_clock_uncertainty set_driving_cell set_load}
if {$options eq "derates"} {
    lappend commands set_timing_derate
}
foreach entry [entries $commands] {
    set text [command_text {*}$entry]
    if {$text ne ""} {
        line $text
    }
}

rule "Port budgets"
set divided {input {} output {}}
foreach entry [entries {set_input_delay set_output_delay}] {
    foreach text [delay_lines $entry] {
        line $text
    }
    lassign $entry command words
    set clock [lindex $words [expr {[lsearch -exact $words {value -clock}] + 1}] 1]
    if {$clock in $virtual_clocks} {
        set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
        dict lappend divided $direction {*}[lindex [lsearch -inline -index 0 -exact $words Port] 1]
    }
}

rule Exceptions
foreach entry [entries {set_max_delay set_false_path set_multicycle_path}] {
    set text [command_text {*}$entry]
    if {$text ne ""} {
        line $text
    }
}

foreach name $virtual_clocks {
    lassign [master_of $name] master ratio
    set inputs  [lsort -unique [dict get $divided input]]
    set outputs [lsort -unique [dict get $divided output]]
    line
    line "# Ports on $name have $ratio $master cycles."
    if {[llength $inputs]} {
        line "set_multicycle_path $ratio -setup -end -from [port_list $inputs]"
        line "set_multicycle_path [expr {$ratio - 1}] -hold -end -from [port_list $inputs]"
    }
    if {[llength $outputs]} {
        line "set_multicycle_path $ratio -setup -start -to [port_list $outputs]"
        line "set_multicycle_path [expr {$ratio - 1}] -hold -start -to [port_list $outputs]"
    }
}

set file [open $output w]
puts $file [join $lines \n]
close $file
