# ==========================================================================
# views_timing.tcl : timing abstract and port figures at one corner
# ==========================================================================

source flow/settings.tcl
set_thread_count $thread_count
suppress_message STA 1212

set corner    $::env(VIEWS_CORNER)
set mode      $::env(VIEWS_MODE)
set task      $::env(VIEWS_TASK)
set views_dir $::env(VIEWS_DIR)
set work_dir  $::env(VIEWS_WORK)

# --------------------------------------------------------------------------
# One corner per session
# --------------------------------------------------------------------------
# With several corners loaded, the fast view gets the slow clock-to-output.
# Two releases of one file lie side by side, and the platform's config
# names the older.
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set releases [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]]
        read_liberty [lindex $releases 0]
    }
}

# The SRAM has a typical view only, so every corner reads it.
read_liberty $platform_dir/lib/NLDM/$sram_master.lib

read_db $::env(VIEWS_DB)
read_spef $views_dir/bwr_$corner.spef
set ::clock_tree_built 1

# --------------------------------------------------------------------------
# Timing abstract
# --------------------------------------------------------------------------
if {$task eq "model"} {
    # write_timing_model counts an input's driving cell into every arc, the
    # clock ports' too, so the SDC's drivers are skipped in this session.
    rename set_driving_cell views_set_driving_cell
    proc set_driving_cell {args} {}
    read_sdc constraints/bwr_$mode.sdc
    rename set_driving_cell {}
    rename views_set_driving_cell set_driving_cell

    # A Liberty cell can't hold a clock made inside it, so the model drops
    # every arc of a clk_cfg register. Without the generated clock, those
    # registers take clk_ln through the clk_cfg gate with its insertion,
    # and the top's SDC times the AXI4-Lite ports with a multicycle of 2.
    delete_generated_clock [get_clocks clk_cfg]
    set_propagated_clock [all_clocks]

    set model $views_dir/bwr_${mode}_$corner.lib
    write_timing_model -library_name bwr_$corner -cell_name bwr $model

    # The supply ports come out as signal inputs. They are written again as
    # pg_pins, so that the view's signal pins are the LEF's.
    set file [open $model]
    set text [read $file]
    close $file
    if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);\n} $text line voltage]} {
        utl::error FLW 71 "no nom_voltage in $model"
    }
    set maps ""
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        switch -- [$bterm getSigType] {
            POWER   { set type primary_power;  set level $voltage }
            GROUND  { set type primary_ground; set level 0.0 }
            default { continue }
        }
        set signal "    pin(\"$name\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
        set supply "    pg_pin(\"$name\") {\n      pg_type : $type;\n      voltage_name : \"$name\";\n    }\n"
        if {[string first $signal $text] < 0} {
            utl::error FLW 72 "no signal pin $name in $model"
        }
        set text [string map [list $signal $supply] $text]
        append maps "  voltage_map($name, $level);\n"
    }
    set text [string map [list $line "$line$maps"] $text]
    set file [open $model w]
    puts -nonewline $file $text
    close $file
    exit
}

# --------------------------------------------------------------------------
# Port constraints as the SDC sets them
# --------------------------------------------------------------------------
# Each command that reaches a port is recorded with its objects by name, so
# that the top's SDC can be written without the block's inner pins.
set recorded {}
set watched  {set_input_delay set_output_delay set_case_analysis set_clock_uncertainty
              set_driving_cell set_load set_timing_derate set_max_delay set_false_path
              set_multicycle_path}

proc names {objects} {
    set kinds {}
    set names {}
    foreach object $objects {
        if {![sta::is_object $object]} {
            return [list value $objects]
        }
        lappend kinds [sta::object_type $object]
        lappend names [get_full_name $object]
    }
    set kinds [lsort -unique $kinds]
    if {[llength $kinds] != 1} {
        return [list mixed $names]
    }
    return [list [lindex $kinds 0] $names]
}

proc record {command arguments} {
    set words {}
    foreach argument $arguments {
        if {[sta::is_object_list $argument Port] || [sta::is_object_list $argument Clock]
                || [sta::is_object_list $argument Pin] || [sta::is_object_list $argument Instance]
                || [sta::is_object_list $argument LibertyCell]} {
            lappend words [names $argument]
        } else {
            lappend words [list value $argument]
        }
    }
    lappend ::recorded [list $command $words]
}

foreach command $watched {
    rename $command views_$command
    proc $command {args} [format {
        record %1$s $args
        uplevel 1 [linsert $args 0 views_%1$s]
    } $command]
}
read_sdc constraints/bwr_$mode.sdc
foreach command $watched {
    rename $command {}
    rename views_$command $command
}

# --------------------------------------------------------------------------
# Clocks and reference arrivals
# --------------------------------------------------------------------------
set clocks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
    dict set clocks $name [list \
        period   [get_property $clock period] \
        waveform [$clock waveform] \
        sources  $sources]
}

# A budget counts from its reference register's clock arrival, the late one
# for setup and the early one for hold.
set offsets {}
foreach entry $recorded {
    lassign $entry command words
    if {$command ni {set_input_delay set_output_delay}} {
        continue
    }
    set clock     [lindex $words [expr {[lsearch -exact $words {value -clock}] + 1}] 1]
    set reference [lsearch -inline -index 0 -exact $words Pin]
    if {$reference eq "" || [dict exists $offsets $clock]} {
        continue
    }
    set pin [get_pins [lindex $reference 1]]
    dict set offsets $clock [list \
        max [get_property $pin arrival_max_rise] \
        min [get_property $pin arrival_min_rise]]
}

set ports {}
foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
}

set data [open $work_dir/ports_${mode}_$corner.tcl w]
puts $data [list set corner   $corner]
puts $data [list set recorded $recorded]
puts $data [list set clocks   $clocks]
puts $data [list set offsets  $offsets]
puts $data [list set ports    $ports]
close $data

# --------------------------------------------------------------------------
# Sample port paths on the full layout
# --------------------------------------------------------------------------
if {$mode eq "func"} {
    set samples [open $work_dir/flat_$corner.tsv w]
    foreach name $::env(VIEWS_SAMPLES) {
        set port [get_ports $name]
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach check {max min} {
            set ends [find_timing_paths $side $port -path_delay $check]
            if {![llength $ends]} {
                utl::error FLW 70 "no $check path at $name"
            }
            set worst [lindex $ends 0]
            foreach end $ends {
                if {[get_property $end slack] < [get_property $worst slack]} {
                    set worst $end
                }
            }
            puts $samples [join [list $name $check [format %.1f [get_property $worst slack]] \
                [get_full_name [get_property $worst endpoint]]] \t]
        }
    }
    close $samples
}
