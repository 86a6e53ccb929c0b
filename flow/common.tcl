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

proc save_stage {name} {
    write_db $::results_dir/$name.odb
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
