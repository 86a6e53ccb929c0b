# ==========================================================================
# eco_route.tcl : detailed routing of an ECO stage, one attempt a session
# ==========================================================================
# Sourced by the stage scripts when ECO_ROUTE_ATTEMPT is set
# (flow/eco_stage.sh sets it). Reads results/OUTPUT_groute, which the
# repair session saved after incremental global routing, routes it and
# saves results/OUTPUT. The extraction and the judge of both modes follow
# in sessions of their own.
#
# A pin without access point (DRT-1231) stops the router. The error comes
# when a wire end of the pin's net lies on the pin's shape inside a
# worker's box while none of the pin's access points does. On run r10's
# layout, the shift-mode ECO stopped so in every one of six attempts that
# kept the wires of the nets that the repair did not touch, each time in
# the third pass and at another pin (an SI pin of u_ffe in run r10 and in
# the first attempt of run r11, an SE pin of u_ingress in the second), also
# after the wires on the named cells had been removed. The SE pin's net is
# one that the shift-mode repair does not touch, so kept wires meet the
# error; why a kept wire ends where the session's access points are not
# was not found.
#
# So a stage routes either incrementally (only the nets that the repair
# touched are without wires), or in full: every signal net and every net
# from a clock port loses its wire and is routed again from its
# global-route guides, and only the nets of the clock tree keep theirs, so
# that the tree's delays stay as extracted. The stage
# script sets eco_route_first, the way of the first attempt of the first
# round; later rounds start incrementally. When an attempt stops on
# DRT-1231, flow/eco_stage.sh starts another from the same saved
# database, and reports/OUTPUT_route_pins.txt names every pin at which
# an earlier attempt stopped, and every net that it left broken (DRT-0206,
# a line "net NAME"): each later attempt routes in full, also removes the
# wires of the named pins' own nets and of the named nets (clock nets
# too), and shuffles each worker's net order (-or_seed, -or_k).

source flow/common.tcl
source flow/eco_timing.tcl

set eco_attempt $::env(ECO_ROUTE_ATTEMPT)
if {![string is integer -strict $eco_attempt] || $eco_attempt < 1} {
    utl::error FLW 70 "ECO_ROUTE_ATTEMPT must be a positive integer, not '$eco_attempt'"
}

eco_read_views
read_db $results_dir/${eco_output}_groute.odb
eco_read_timing

# --------------------------------------------------------------------------
# Pins at which earlier attempts stopped
# --------------------------------------------------------------------------
set pin_file $reports_dir/${eco_output}_route_pins.txt
set eco_stop_pins {}
if {$eco_attempt > 1} {
    if {![file exists $pin_file]} {
        utl::error FLW 71 "attempt $eco_attempt: $pin_file is missing"
    }
    set fh [open $pin_file]
    while {[gets $fh line] >= 0} {
        set line [string trim $line]
        if {$line ne ""} {
            lappend eco_stop_pins $line
        }
    }
    close $fh
    if {[llength $eco_stop_pins] == 0} {
        utl::error FLW 72 "attempt $eco_attempt: $pin_file names no pin"
    }
}

if {![info exists eco_route_first] || $eco_route_first ni {incremental full}} {
    utl::error FLW 75 "eco_route_first must be incremental or full"
}
# A later round mends the few misses that the judge found on a routed
# result, so its first attempt routes only the nets that the repair
# touched and keeps the wires that the judge read. After a repair to the
# 10 ps margin, a clean rebuild's shift stage read -9.4 ps of hold on the
# extraction of its routing in full.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {![string is integer -strict $eco_round] || $eco_round < 1} {
    utl::error FLW 103 "ECO_ROUND must be a positive integer, not '$eco_round'"
}
set route_full [expr {$eco_attempt > 1 || ($eco_round == 1 && $eco_route_first eq "full")}]

set block [ord::get_db_block]
set freed [dict create]
# The nets from the clock ports to their muxes are routed again as well.
# In run r18's shift-mode stage, the repair passes of a routing in full
# changed the kept clk_mac wire and left its piece at the east-edge port
# unconnected (DRT-0206) after 2 h 12 min. These nets are a few microns
# long, so the tree's delays stay as extracted.
if {$route_full} {
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set type [$net getSigType]
        if {$type eq "SIGNAL" || ($type eq "CLOCK" && [llength [$net getBTerms]] > 0)} {
            dict set freed [$net getName] $net
        }
    }
}
foreach pin $eco_stop_pins {
    # A net that an earlier attempt left broken (DRT-0206)
    if {[regexp {^net (.+)$} $pin -> net_name]} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            utl::error FLW 77 "attempt $eco_attempt: no net $net_name"
        }
        dict set freed $net_name $net
        continue
    }
    # The router prints INSTANCE/TERMINAL, with the instance's database name.
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$slash < 1 || $inst eq "NULL"} {
        utl::error FLW 73 "attempt $eco_attempt: no instance for pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 76 "attempt $eco_attempt: pin $pin has no net"
    }
    dict set freed [[$iterm getNet] getName] [$iterm getNet]
}
set removed 0
dict for {name net} $freed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "ECO route round $eco_round, attempt $eco_attempt: [expr {$route_full ? "full" : "incremental"}],\
[llength $eco_stop_pins] earlier stop pins, $removed wires removed"

# Every signal net that has no wire must have global-route guides.
set unguided 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [llength [$net getGuides]] == 0} {
        incr unguided
        if {$unguided <= 10} {
            puts "ECO route: net [$net getName] has neither wire nor guides"
        }
    }
}
if {$unguided} {
    utl::error FLW 74 "$unguided nets to route have no global-route guides"
}

# --------------------------------------------------------------------------
# Detailed routing
# --------------------------------------------------------------------------
set route_args [list \
    -output_drc $reports_dir/${eco_output}_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1]
if {$eco_attempt > 1} {
    lappend route_args -or_seed $eco_attempt -or_k 0.1
}
puts "ECO route attempt $eco_attempt: detailed_route $route_args"
detailed_route {*}$route_args
connect_supplies
save_stage $eco_output
