# ==========================================================================
# abstract_compare.tcl : port slack of the abstract against the layout
# ==========================================================================

set corner    $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)
set work_dir  $::env(VIEWS_WORK)
set platform  $::env(FLOW_HOME)/platforms/asap7

# --------------------------------------------------------------------------
# Abstract in a one-cell top
# --------------------------------------------------------------------------
# The drivers of the top's SDC are the kit's cells of the same corner.
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set releases [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]]
        read_liberty [lindex $releases 0]
    }
}
read_liberty $views_dir/bwr_func_$corner.lib

# The top has the block's ports, taken from the netlist's declarations.
set netlist [open $views_dir/bwr.v]
set declarations {}
set names {}
while {[gets $netlist text] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $text -> direction range name]} {
        lappend declarations " $direction $range$name;"
        lappend names $name
    } elseif {[regexp {^\s*wire\s} $text]} {
        break
    }
}
close $netlist
if {![llength $names]} {
    error "no port declarations in $views_dir/bwr.v"
}

set top [open $work_dir/compare_top.v w]
puts $top "module compare_top ([join $names {, }]);"
puts $top [join $declarations \n]
puts $top " bwr u_bwr ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $top "endmodule"
close $top

read_verilog $work_dir/compare_top.v
link_design compare_top
read_sdc $work_dir/compare_$corner.sdc

# --------------------------------------------------------------------------
# Sample paths
# --------------------------------------------------------------------------
set flat [open $work_dir/flat_$corner.tsv]
set rows [split [string trim [read $flat]] \n]
close $flat

set result [open $work_dir/compare_$corner.tsv w]
foreach row $rows {
    lassign [split $row \t] name check flat_slack endpoint
    set port [get_ports $name]
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $side $port -path_delay $check]
    if {![llength $ends]} {
        error "no $check path at $name in the abstract"
    }
    set slack [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
    puts $result [join [list $name $check $corner $flat_slack [format %.1f $slack] \
        [format %+.1f [expr {$slack - $flat_slack}]]] \t]
}
close $result
