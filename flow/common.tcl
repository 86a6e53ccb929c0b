# ==========================================================================
# common.tcl : libraries, corner and parasitics for the stages
# ==========================================================================

source flow/settings.tcl
set_thread_count $thread_count
suppress_message STA 1212

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------
set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_dir/lef/$sram_master.lef]

# The flow times the slow corner only (SS, 0.63 V, 100 C). Synthesis maps
# to LVT and RVT; SLVT is loaded for repair, which swaps it in on failing
# paths only, and the timing report gives its share (at most 25%).
set lib_files {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend lib_files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
    }
}
lappend lib_files $platform_dir/lib/NLDM/$sram_master.lib

# Kept out of synthesis and repair: tiny and fractional drives, scan flops
# and gates (placed by their own steps), and DFFHQx4, which has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# --------------------------------------------------------------------------
# Clock gate views
# --------------------------------------------------------------------------
# The ICG cells' CLK to GCLK arcs hold a when condition, ENA or SE. With SE
# held at 1 by case analysis, as in shift mode, OpenSTA then passes no
# clock edge through the gate, and the registers behind every gate go
# untimed: run r08's shift-mode repair saw 6 ps of hold to mend where
# sign-off, which times them, found 41 ps on 85 endpoints. Every stage reads
# copies of the slow and fast sequential views, made here in the build
# folder, whose ICG timing arcs have no when condition. A view in which no
# such condition is found stops the stage.
proc gate_library {source target} {
    set in [open $source]
    set text [read $in]
    close $in
    set out [open $target.tmp w]
    set depth 0
    set timing_depth -1
    set dropped 0
    foreach line [split $text "\n"] {
        if {$timing_depth < 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
            set timing_depth $depth
        }
        if {$timing_depth >= 0
            && [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$} $line]} {
            incr dropped
            continue
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$timing_depth >= 0 && $depth <= $timing_depth} {
            set timing_depth -1
        }
        puts $out $line
    }
    close $out
    if {$dropped == 0} {
        file delete $target.tmp
        utl::error FLW 60 "$source: no ICG timing arc with a when condition"
    }
    file rename -force $target.tmp $target
    puts "views: $target drops $dropped ICG arc conditions"
}

# lib_files then names the gate views in place of the sequential views; the
# fast corner's view lies beside each, with _FF_ for _SS_ in its name.
proc use_gate_views {} {
    file mkdir $::build_dir/lib
    set files {}
    foreach lib $::lib_files {
        if {[string match *_SEQ_* [file tail $lib]]
            && [file dirname $lib] ne "$::build_dir/lib"} {
            set target $::build_dir/lib/[file tail $lib]
            gate_library $lib $target
            gate_library [string map {_SS_ _FF_} $lib] [string map {_SS_ _FF_} $target]
            lappend files $target
        } else {
            lappend files $lib
        }
    }
    set ::lib_files $files
}
use_gate_views

proc read_libraries {} {
    foreach lib $::lib_files {
        read_liberty $lib
    }
}

proc read_views {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    read_libraries
}

# --------------------------------------------------------------------------
# Stage database
# --------------------------------------------------------------------------
proc read_constraints {{sdc constraints/bwr_func.sdc}} {
    read_sdc $sdc
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells

    # Wires are estimated at the values calibrated on extraction (settings.tcl),
    # in every stage, so that the stages before routing see what the routed
    # and extracted layout gives.
    set_wire_rc -signal -resistance $::signal_wire_resistance -capacitance $::signal_wire_capacitance
    set_wire_rc -clock -resistance $::clock_wire_resistance -capacitance $::clock_wire_capacitance

    # The platform gives M8 and M9 no resistance, which stops the power
    # grid analysis; these are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
}

proc load_stage {name} {
    read_libraries
    read_db $::results_dir/$name.odb
    read_constraints
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
        -clock $::min_clock_layer-$::max_routing_layer
}

# Each stage writes its database, and then a content hash of its result in
# a stable form (DEF, whose text does not depend on the session) and its
# main figures to its log, so that two builds of the same inputs show the
# first stage whose result differs (scripts/stage_hashes.sh lists them).
proc save_stage {name} {
    check_names
    write_db $::results_dir/$name.odb
    stage_hash $name
}

# A net and an instance of one name make the written netlist unreadable
# (yosys: "Cannot add cell ... a signal with the same name"), so a stage
# that made one stops.
proc check_names {} {
    set block [ord::get_db_block]
    set clashes {}
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            lappend clashes [$net getName]
        }
    }
    if {[llength $clashes]} {
        puts "name clashes: [lrange $clashes 0 9]"
        utl::error FLW 89 "[llength $clashes] nets share their name with an instance"
    }
}

proc stage_hash {name} {
    set def $::build_dir/$name.hash.def
    write_def $def
    set digest [lindex [exec sha256sum $def] 0]
    file delete $def
    set block [ord::get_db_block]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE"} {
            incr cells
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    set area [expr {$area / double($dbu * $dbu)}]
    set setup "-"
    set hold "-"
    # Slack at the loaded corners, where the stage has constraints; a stage
    # without clocks prints a dash.
    if {![catch {sta::worst_slack_cmd max} value] && abs($value) < 1e-6} {
        set setup [format %.2f [expr {$value * 1e12}]]
    }
    if {![catch {sta::worst_slack_cmd min} value] && abs($value) < 1e-6} {
        set hold [format %.2f [expr {$value * 1e12}]]
    }
    puts [format "STAGE HASH %s def-sha256 %s cells %d area %.1f nets %d setup %s hold %s" \
        $name $digest $cells $area [llength [$block getNets]] $setup $hold]
}

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------
proc is_synchronizer {inst} {
    foreach pattern $::synchronizer_patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# The scan master that replaces a plain flop, or "" for a cell that stays.
proc scan_master {inst} {
    set name [[$inst getMaster] getName]
    if {[is_synchronizer $inst]} {
        return ""
    }
    foreach {plain scan} $::scan_swap_map {
        if {[string match ${plain}_ASAP7_75t_* $name]} {
            return [[ord::get_db] findMaster [string map [list $plain $scan] $name]]
        }
    }
    return ""
}

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------
# Cells added by a stage join VDD and VSS here; a supply pin left without a
# net stops the stage.
proc connect_supplies {} {
    global_connect
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    if {$open} {
        utl::error FLW 50 "$open supply pins are not connected"
    }
}
