# ==========================================================================
# report_timing.tcl : placed design at the slow corner
# ==========================================================================

source flow/common.tcl
load_stage 3_3_place
estimate_parasitics -placement

file mkdir $reports_dir
set report [open $reports_dir/3_place_timing.rpt w]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

# The unit of an instance: its first two levels of hierarchy, with the
# indices of generate blocks dropped.
proc unit_of {name} {
    set parts [split [regsub -all {\\?\[[0-9]+\\?\]} $name ""] .]
    if {[llength $parts] > 2} {
        return [join [lrange $parts 0 1] .]
    } elseif {[llength $parts] == 2} {
        return [lindex $parts 0]
    }
    return "(top)"
}

# --------------------------------------------------------------------------
# Cells and area
# --------------------------------------------------------------------------
set counts [dict create cells 0 taps 0 flops 0 scan 0 macros 0 buffers 0 lvt 0 rvt 0 slvt 0]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    switch -glob $name {
        SDFH*  { dict incr counts scan; dict incr counts flops }
        DFF*   { dict incr counts flops }
        BUF*   { dict incr counts buffers }
    }
    switch -glob $name {
        *_75t_SL { dict incr counts slvt }
        *_75t_L  { dict incr counts lvt }
        *_75t_R  { dict incr counts rvt }
    }
}
set core_area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy] / ($dbu * $dbu)}]

puts $report "Cells and area"
puts $report [format "  %-34s %10d" "standard cells (no taps)" [dict get $counts cells]]
puts $report [format "  %-34s %10d" "flops" [dict get $counts flops]]
puts $report [format "  %-34s %10d" "scan flops" [dict get $counts scan]]
puts $report [format "  %-34s %10d" "buffers" [dict get $counts buffers]]
puts $report [format "  %-34s %10d" "taps and end caps" [dict get $counts taps]]
puts $report [format "  %-34s %10d" "SRAM macros" [dict get $counts macros]]
puts $report [format "  %-34s %10.1f %%" "SLVT share" \
    [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $report [format "  %-34s %10.1f %%" "LVT share" \
    [expr {100.0 * [dict get $counts lvt] / [dict get $counts cells]}]]
puts $report [format "  %-34s %10.1f um2" "cell area" $cell_area]
puts $report [format "  %-34s %10.1f um2" "core area" $core_area]
puts $report [format "  %-34s %10.1f %%" "utilization" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report ""

# --------------------------------------------------------------------------
# Slack
# --------------------------------------------------------------------------
puts $report "Setup at SS, ideal clocks"
puts $report [format "  %-34s %10.1f ps" "WNS" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "  %-34s %10.1f ps" "TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
foreach clock {clk_ln clk_cfg clk_mac} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -path_group $clock]
    if {[llength $paths]} {
        puts $report [format "  %-34s %10.1f ps" "worst slack, $clock" [get_property [lindex $paths 0] slack]]
    }
}
puts $report ""

# --------------------------------------------------------------------------
# Worst endpoints
# --------------------------------------------------------------------------
# Logic depth counts the cells between the launching and capturing register.
proc path_line {path} {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            lappend cells [get_full_name [get_cells -of_objects $pin]]
        }
    }
    set depth [expr {[llength [lsort -unique $cells]] - 1}]
    return [format "%9.1f %5d  %-60s %s" $slack $depth $start $end]
}

puts $report "Worst endpoints of each path group"
puts $report [format "  %9s %5s  %-60s %s" slack depth startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    puts $report "  [path_line $path]"
}
puts $report ""

set by_unit [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                  -sort_by_slack -slack_max 0] {
    set unit [unit_of [get_full_name [get_property $path endpoint]]]
    if {![dict exists $by_unit $unit]} {
        dict set by_unit $unit [list 0 [path_line $path]]
    }
    lassign [dict get $by_unit $unit] count line
    dict set by_unit $unit [list [expr {$count + 1}] $line]
}

puts $report "Failing endpoints by unit, with each unit's worst path"
foreach unit [dict keys $by_unit] {
    lassign [dict get $by_unit $unit] count line
    puts $report [format "  %-40s %6d" $unit $count]
    puts $report "    $line"
}
if {![dict size $by_unit]} {
    puts $report "  none"
}
puts $report ""
close $report

# --------------------------------------------------------------------------
# Paths and checks
# --------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $reports_dir/3_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports_dir/3_place_timing.rpt
check_setup -verbose >> $reports_dir/3_place_timing.rpt
