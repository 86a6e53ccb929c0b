# ==========================================================================
# eco_judge.tcl : ECO stage result on its extraction, one mode
# ==========================================================================
# flow/eco_stage.sh runs this once for each mode after the extraction, with
# JUDGE_STAGE (database), JUDGE_PARASITICS (SPEF), JUDGE_MODE and
# JUDGE_REPORT set; flow/eco_judge.py reads the report. Every section is
# written between its own BEGIN and END lines, so that a section without
# violators is told apart from one that is missing.

source flow/common.tcl

foreach name {JUDGE_STAGE JUDGE_PARASITICS JUDGE_MODE JUDGE_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 100 "$name is not set"
    }
}
set eco_mode   $::env(JUDGE_MODE)
set eco_output $::env(JUDGE_STAGE)
if {$eco_mode ni {func shift}} {
    utl::error FLW 101 "JUDGE_MODE must be func or shift, not '$eco_mode'"
}

source flow/eco_timing.tcl

# --------------------------------------------------------------------------
# Routed database and its extraction
# --------------------------------------------------------------------------
set parasitics $results_dir/$::env(JUDGE_PARASITICS).spef
eco_read_views
read_db $results_dir/$eco_output.odb
read_spef -corner slow $parasitics
read_spef -corner fast $parasitics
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

judge_line "JUDGE STAGE $eco_output MODE $eco_mode PARASITICS $::env(JUDGE_PARASITICS)"
foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
        judge_section "$eco_mode $corner $check worst" \
            report_checks -path_delay $side -corner $corner -group_path_count 5 \
            -endpoint_path_count 1 -sort_by_slack -format end
        judge_section "$eco_mode $corner $check violators" \
            report_checks -path_delay $side -corner $corner -slack_max 0 \
            -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack -format end
    }
    judge_section "$eco_mode $corner slew" \
        report_check_types -max_slew -violators -no_line_splits -corner $corner
    judge_section "$eco_mode $corner capacitance" \
        report_check_types -max_capacitance -violators -no_line_splits -corner $corner
}
judge_line "JUDGE COMPLETE"
puts "judge: $eco_output, mode $eco_mode, report $report"
