# ==========================================================================
# eco_route.tcl : detailed routing of an ECO stage, one attempt a session
# ==========================================================================
# Sourced by eco_func.tcl and eco_shift.tcl when ECO_ROUTE_ATTEMPT is set
# (flow/eco_stage.sh sets it). Reads results/OUTPUT_groute, which eco.tcl
# saved after the repair and incremental global routing, routes it, saves
# results/OUTPUT, and reports the mode's figures on a new extraction.
#
# A pin without access point (DRT-1231) stops the router. The error comes
# when a wire end of the pin's net lies on the pin's shape inside a
# worker's box while none of the pin's access points does, so it depends on
# the layout of the wires around the pin. flow/eco_stage.sh then starts a
# new attempt from the same saved database; the file
# reports/OUTPUT_route_pins.txt names every pin at which an earlier attempt
# stopped. Before routing, this session removes the wires of the signal
# nets on those pins' cells (the clock pin's net stays), and attempts after
# the first order each worker's nets with the router's seeded shuffle
# (-or_seed, -or_k), so that the wires near those pins are laid anew.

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

set block [ord::get_db_block]
set freed [dict create]
foreach pin $eco_stop_pins {
    # The router prints INSTANCE/TERMINAL, with the instance's database name.
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$slash < 1 || $inst eq "NULL"} {
        utl::error FLW 73 "attempt $eco_attempt: no instance for pin $pin"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
            || [[$iterm getMTerm] getSigType] eq "CLOCK"
            || [[$iterm getMTerm] getName] eq "CLK"} {
            continue
        }
        dict set freed [$net getName] $net
    }
}
set removed 0
dict for {name net} $freed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "ECO route attempt $eco_attempt: [llength $eco_stop_pins] earlier stop pins,\
[dict size $freed] nets on their cells, $removed wires removed"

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

# --------------------------------------------------------------------------
# Figures after, on a new extraction of the saved database
# --------------------------------------------------------------------------
source flow/extract.tcl
extract_routed $reports_dir/${eco_output}_after.spef
read_spef -corner slow $reports_dir/${eco_output}_after.spef
read_spef -corner fast $reports_dir/${eco_output}_after.spef
eco_report after
file delete $reports_dir/${eco_output}_after.spef
