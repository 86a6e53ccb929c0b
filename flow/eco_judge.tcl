# ==========================================================================
# eco_judge.tcl : ECO stage result on its extraction, one mode and corner
# ==========================================================================
# flow/eco_stage.sh runs this once for each mode and corner after the
# extraction, with JUDGE_STAGE (database), JUDGE_PARASITICS (SPEF),
# JUDGE_MODE, JUDGE_CORNER and JUDGE_REPORT set; flow/eco_judge.py reads the
# report. Each corner has a session of its own, as in sign-off: the port
# budgets refer to the register nearest the mean clock arrival, and with
# both corners loaded another register is chosen. On run r11's
# 5_5_eco_setup, shift-mode hold at the fast corner read +9.0 ps at
# u_axi_regs.write_index[2]$_DFFE_PN_/D with both corners loaded, and
# +6.72 ps in a session of its own, as sign-off read on the final layout.
# Every section is written between its own BEGIN and END lines, so that a
# section without violators is told apart from one that is missing.

source flow/common.tcl
# flow/common.tcl has written the gate views (build/flow/lib); the stage
# driver starts the next judge session only after this line, since each
# session writes those files again and two writers at once collide.
puts "judge: views ready"

foreach name {JUDGE_STAGE JUDGE_PARASITICS JUDGE_MODE JUDGE_CORNER JUDGE_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 100 "$name is not set"
    }
}
set eco_mode    $::env(JUDGE_MODE)
set eco_output  $::env(JUDGE_STAGE)
set corner      $::env(JUDGE_CORNER)
if {$eco_mode ni {func shift} || $corner ni {slow fast}} {
    utl::error FLW 101 "JUDGE_MODE must be func or shift and JUDGE_CORNER slow or fast"
}

source flow/eco_timing.tcl

# --------------------------------------------------------------------------
# Routed database and its extraction, at one corner
# --------------------------------------------------------------------------
define_corners $corner
foreach lib $lib_files {
    if {$corner eq "fast"} {
        set lib [string map {_SS_ _FF_} $lib]
    }
    read_liberty -corner $corner $lib
}
read_db $results_dir/$eco_output.odb
read_spef -corner $corner $results_dir/$::env(JUDGE_PARASITICS).spef
eco_read_timing

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
set report $::env(JUDGE_REPORT)
file delete $report

proc judge_line {text} {
    set fh [open $::report a]
    puts $fh $text
    close $fh
}

proc judge_section {title args} {
    judge_line "JUDGE BEGIN $title"
    {*}$args >> $::report
    judge_line "JUDGE END $title"
}

judge_line "JUDGE STAGE $eco_output MODE $eco_mode CORNER $corner PARASITICS $::env(JUDGE_PARASITICS)"
foreach {check side} {setup max hold min} {
    judge_section "$eco_mode $corner $check worst" \
        report_checks -path_delay $side -group_path_count 5 \
        -endpoint_path_count 1 -sort_by_slack -format end
    judge_section "$eco_mode $corner $check violators" \
        report_checks -path_delay $side -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack -format end
}
judge_section "$eco_mode $corner slew" \
    report_check_types -max_slew -violators -no_line_splits
judge_section "$eco_mode $corner capacitance" \
    report_check_types -max_capacitance -violators -no_line_splits
judge_line "JUDGE COMPLETE"
puts "judge: $eco_output, mode $eco_mode, corner $corner, report $report"
