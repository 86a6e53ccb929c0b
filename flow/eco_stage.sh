#!/usr/bin/env bash
# ==========================================================================
# eco_stage.sh : one post-route ECO stage, repaired and judged in rounds
# ==========================================================================
# Usage: flow/eco_stage.sh STAGE SCRIPT INPUT MODES THREADS [same-layout]
#   STAGE   output name, e.g. 5_3_eco_shift
#   SCRIPT  the stage's script, e.g. flow/eco_shift.tcl
#   INPUT   the routed stage that it starts from, with INPUT.spef
#   MODES   modes whose targets the stage must meet, its own mode first
#   THREADS thread count of every session (fixed, so that runs repeat)
# same-layout: the stage keeps the layout (threshold-voltage swaps), so it
# neither routes nor extracts, and is judged on INPUT.spef.
# Environment: FLOW_BUILD (default build/flow), OPENROAD (default openroad),
# ECO_ROUNDS (default 3), ECO_ROUTE_ATTEMPTS (default 4), ECO_PROGRESS_PS
# (default 1.0), ECO_SWAP_SCRIPT (optional, see below).
#
# Round 0 judges the input itself. An input that already meets MODES'
# targets becomes the stage's output unchanged (odb and SPEF copied), with
# no repair and no routing. Each routing in full costs about 2 h on this
# layout (runs r17 to r19), and with three routed stages after detailed
# routing the flow outran a working day, so a stage routes only where its
# input misses.
#
# ECO_SWAP_SCRIPT names a same-layout script (flow/eco_vt_setup.tcl) that a
# routed stage tries after round 0 misses: it changes only threshold
# voltages, saves results/STAGE_swap.odb, and is judged on INPUT.spef,
# since the kit's L, R and SL cells share their layout. A try that meets
# the targets becomes the output with INPUT.spef; one that misses is the
# repair input of round 1, still with INPUT.spef as its parasitics.
#
# The four judge sessions of a round (two modes, two corners) run side by
# side, each with a quarter of THREADS; the judge only reads the layout.
# Each starts once the one before has written the gate views.
set -u -o pipefail

if [ $# -lt 5 ] || [ $# -gt 6 ] || { [ $# -eq 6 ] && [ "$6" != same-layout ]; }; then
    echo "usage: $0 STAGE SCRIPT INPUT MODES THREADS [same-layout]" >&2
    exit 2
fi
stage=$1
script=$2
input=$3
modes=$4
threads=$5
routed=1
[ $# -eq 6 ] && routed=0
build=${FLOW_BUILD:-build/flow}
openroad=${OPENROAD:-openroad}
rounds=${ECO_ROUNDS:-3}
attempts=${ECO_ROUTE_ATTEMPTS:-4}
progress=${ECO_PROGRESS_PS:-1.0}
results=$build/results
reports=$build/reports
logs=$build/logs
own_mode=${modes%%,*}

fail() {
    echo "eco_stage: $stage: $*" >&2
    exit 1
}

# A judged result that misses is kept under its round's name, so that make
# never takes it for the stage's output.
set_aside() {
    local name=$1
    [ -f "$results/$stage.odb" ] && mv -f "$results/$stage.odb" "$results/$name.odb"
    [ "$routed" -eq 1 ] && [ -f "$results/$stage.spef" ] && mv -f "$results/$stage.spef" "$results/$name.spef"
    return 0
}

[ -f "$script" ] || fail "no script $script"
[ -f "$results/$input.odb" ] || fail "no input $results/$input.odb"
[ -f "$results/$input.spef" ] || fail "no input parasitics $results/$input.spef"
command -v "$openroad" > /dev/null || fail "no $openroad on PATH"
[[ $rounds =~ ^[1-9][0-9]*$ ]] || fail "ECO_ROUNDS must be a positive integer, not '$rounds'"
for mode in ${modes//,/ }; do
    [ "$mode" = func ] || [ "$mode" = shift ] || fail "unknown mode $mode in $modes"
done
mkdir -p "$results" "$reports" "$logs"
rm -f "$results/$stage.odb" "$results/$stage.spef" "$results/${stage}_groute.odb" \
      "$results/${stage}_swap.odb" "$logs/${stage}_swap.log" \
      "$results/${stage}"_round*.odb "$results/${stage}"_round*.spef \
      "$reports/${stage}"_route_pins.txt "$reports/${stage}"*_judge* \
      "$logs/${stage}".log "$logs/${stage}"_route*.log "$logs/${stage}"_extract.log \
      "$logs/${stage}"_judge*.log "$logs/${stage}"_round*.log

# session LOG SCRIPT [NAME=VALUE...]: one openroad session.
session() {
    local log=$1 tcl=$2
    shift 2
    env FLOW_THREADS="$threads" "$@" "$openroad" -exit -no_init -threads "$threads" "$tcl" > "$log" 2>&1
}

judge_threads=$((threads / 4))
[ "$judge_threads" -ge 1 ] || judge_threads=1

# judge ROUND NAME STAGE PARASITICS [PREVIOUS]: the four judge sessions of
# results/STAGE.odb on results/PARASITICS.spef, side by side, then the
# verdict of flow/eco_judge.py on MODES, against PREVIOUS's figures where
# given. Sets figures and verdict; a session that fails fails the stage
# (the caller names what to set aside first, in set_aside_name).
judge() {
    local label=$1 jname=$2 jstage=$3 jparasitics=$4 jprevious=${5:-}
    local mode corner report log pids=() logs_run=() reports_run=() i
    for mode in func shift; do
        for corner in slow fast; do
            report=$reports/${jname}_judge_${mode}_$corner.rpt
            log=$logs/${jname}_judge_${mode}_$corner.log
            rm -f "$report"
            env FLOW_THREADS="$judge_threads" ECO_ROUND="$label" JUDGE_STAGE="$jstage" \
                JUDGE_PARASITICS="$jparasitics" JUDGE_MODE="$mode" JUDGE_CORNER="$corner" \
                JUDGE_REPORT="$report" \
                "$openroad" -exit -no_init -threads "$judge_threads" flow/eco_judge.tcl > "$log" 2>&1 &
            pids+=($!)
            # Each session writes the gate views again as it starts (flow/
            # common.tcl), so the next starts once this one has written them
            # or has ended. Run r20's first parallel judges failed on a
            # views file that another session had renamed.
            while kill -0 "$!" 2> /dev/null && ! grep -q '^judge: views ready' "$log"; do
                sleep 1
            done
            logs_run+=("$log")
            reports_run+=("$report")
        done
    done
    local failed=""
    for i in "${!pids[@]}"; do
        if ! wait "${pids[$i]}"; then
            [ -n "$failed" ] || failed=${logs_run[$i]}
        fi
    done
    if [ -n "$failed" ]; then
        tail -20 "$failed" >&2
        [ -n "$set_aside_name" ] && set_aside "$set_aside_name"
        local what
        what=$(basename "$failed" .log)
        what=${what##*_judge_}
        fail "judge session of round $label, mode ${what%_*}, corner ${what##*_} failed ($failed)"
    fi
    local previous=()
    [ -n "$jprevious" ] && previous=(--previous "$jprevious")
    figures=$reports/${jname}_judge.txt
    python3 flow/eco_judge.py --modes "$modes" --figures "$figures" --progress "$progress" \
        "${previous[@]}" "${reports_run[@]}" | tee "$logs/${jname}_judge.log"
    verdict=${PIPESTATUS[0]}
}

# --------------------------------------------------------------------------
# Round 0: the input as it is
# --------------------------------------------------------------------------
set_aside_name=""
echo "eco_stage: $stage: round 0, judge of the input $input"
judge 0 "${stage}_round0" "$input" "$input"
case $verdict in
    0)
        cp -f "$results/$input.odb" "$results/$stage.odb"
        [ "$routed" -eq 1 ] && cp -f "$results/$input.spef" "$results/$stage.spef"
        echo "eco_stage: $stage: the input meets the targets; it is the output unchanged"
        exit 0
        ;;
    10)
        ;;
    *)
        fail "judge step of round 0 failed (exit $verdict, $logs/${stage}_round0_judge.log)"
        ;;
esac

repair_input=$input
parasitics=$input
# The stage's own mode is repaired first where it misses, else the other.
missed=$(sed -n 's/^missed_modes //p' "$figures")
case " $missed " in
    *" $own_mode "*) repair_mode=$own_mode ;;
    *) repair_mode=${missed%% *} ;;
esac
[ "$repair_mode" = func ] || [ "$repair_mode" = shift ] \
    || fail "no mode to repair in $figures ('$missed')"

# --------------------------------------------------------------------------
# Same-layout try: threshold-voltage swaps on the input's extraction
# --------------------------------------------------------------------------
if [ "$routed" -eq 1 ] && [ -n "${ECO_SWAP_SCRIPT:-}" ]; then
    [ -f "$ECO_SWAP_SCRIPT" ] || fail "no swap script $ECO_SWAP_SCRIPT"
    echo "eco_stage: $stage: same-layout try ($ECO_SWAP_SCRIPT) on $input"
    rm -f "$results/${stage}_swap.odb"
    if ! session "$logs/${stage}_swap.log" "$ECO_SWAP_SCRIPT" ECO_ROUND=swap ECO_REPAIR_INPUT="$input" \
            ECO_REPAIR_PARASITICS="$input" ECO_SWAP_OUTPUT="${stage}_swap"; then
        tail -20 "$logs/${stage}_swap.log" >&2
        fail "same-layout try failed ($logs/${stage}_swap.log)"
    fi
    [ -f "$results/${stage}_swap.odb" ] || fail "same-layout try saved no ${stage}_swap.odb"
    judge swap "${stage}_swap" "${stage}_swap" "$input"
    case $verdict in
        0)
            mv -f "$results/${stage}_swap.odb" "$results/$stage.odb"
            cp -f "$results/$input.spef" "$results/$stage.spef"
            echo "eco_stage: $stage: targets met by the same-layout try"
            exit 0
            ;;
        10)
            repair_input=${stage}_swap
            ;;
        *)
            fail "judge step of the same-layout try failed (exit $verdict, $logs/${stage}_swap_judge.log)"
            ;;
    esac
fi
figures=""

for round in $(seq 1 "$rounds"); do
    # Logs and reports of the first round keep the stage's name.
    name=$stage
    [ "$round" -gt 1 ] && name=${stage}_round$round
    echo "eco_stage: $stage: round $round, $repair_mode repair of $repair_input"

    # ----------------------------------------------------------------------
    # Repair and incremental global routing
    # ----------------------------------------------------------------------
    saved=${stage}_groute
    [ "$routed" -eq 0 ] && saved=$stage
    rm -f "$results/$saved.odb"
    if ! session "$logs/$name.log" "$script" ECO_ROUND="$round" ECO_REPAIR_INPUT="$repair_input" \
            ECO_REPAIR_PARASITICS="$parasitics" ECO_REPAIR_MODE="$repair_mode"; then
        tail -20 "$logs/$name.log" >&2
        fail "repair session of round $round failed ($logs/$name.log)"
    fi
    [ -f "$results/$saved.odb" ] || fail "repair session of round $round saved no $saved.odb"

    # ----------------------------------------------------------------------
    # Detailed routing, attempt by attempt
    # ----------------------------------------------------------------------
    # An attempt that the router stops on a pin without access point
    # (DRT-1231) adds the pin to reports/STAGE_route_pins.txt, and the next
    # attempt starts again from the saved database. A connectivity break
    # that the router names (DRT-0206) adds a line "net NAME" in the same
    # way: in run r18's shift-mode stage, the routing in full left the kept
    # wire of clk_mac broken at its port after four passes. Any other
    # failure, or a stop in the last attempt, fails the stage.
    if [ "$routed" -eq 1 ]; then
        pins=$reports/${stage}_route_pins.txt
        : > "$pins"
        routed_in=0
        for attempt in $(seq 1 "$attempts"); do
            log=$logs/${name}_route$attempt.log
            echo "eco_stage: $stage: round $round, routing attempt $attempt (log: $log)"
            if session "$log" "$script" ECO_ROUND="$round" ECO_ROUTE_ATTEMPT="$attempt"; then
                [ -f "$results/$stage.odb" ] || fail "attempt $attempt ended without $stage.odb"
                echo "eco_stage: $stage: round $round routed in attempt $attempt"
                routed_in=$attempt
                break
            fi
            rm -f "$results/$stage.odb"
            # The router's lines: [ERROR DRT-1231] Pin INST/TERM does not have
            # access point, and for a break, "Error: checkConnectivity break,
            # net NAME" ahead of [ERROR DRT-0206] checkConnectivity error.
            stop=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log")
            broken=$(sed -n 's/^Error: checkConnectivity break, net \(.*\)$/net \1/p' "$log" | sort -u)
            expected=0
            [ -n "$stop" ] && expected=$(printf '%s\n' "$stop" | wc -l)
            if [ -n "$broken" ]; then
                grep -q '^\[ERROR DRT-0206\] checkConnectivity error' "$log" \
                    || fail "attempt $attempt names a broken net without DRT-0206 ($log)"
                expected=$((expected + 1))
            fi
            if [ -z "$stop" ] && [ -z "$broken" ]; then
                tail -20 "$log" >&2
                fail "attempt $attempt failed other than on a pin without access point or a named broken net ($log)"
            fi
            if [ "$(grep -c '^\[ERROR ' "$log")" -ne "$expected" ]; then
                tail -20 "$log" >&2
                fail "attempt $attempt has errors other than DRT-1231 and DRT-0206 ($log)"
            fi
            [ -n "$stop" ] && printf '%s\n' "$stop" >> "$pins"
            [ -n "$broken" ] && printf '%s\n' "$broken" >> "$pins"
            echo "eco_stage: $stage: attempt $attempt stopped at $(cat "$pins" | tr '\n' ' ')"
        done
        [ "$routed_in" -gt 0 ] || fail "no routing attempt of $attempts finished; stop pins in $pins"

        # ------------------------------------------------------------------
        # Extraction, in a session of its own
        # ------------------------------------------------------------------
        # Extraction drops the detailed router's patches, so it runs after
        # the routed database is saved and in a session that saves none.
        rm -f "$results/$stage.spef"
        if ! session "$logs/${name}_extract.log" flow/extract.tcl EXTRACT_STAGE="$stage"; then
            tail -20 "$logs/${name}_extract.log" >&2
            set_aside "${stage}_round$round"
            fail "extraction of round $round failed ($logs/${name}_extract.log)"
        fi
        if [ ! -f "$results/$stage.spef" ]; then
            set_aside "${stage}_round$round"
            fail "extraction of round $round wrote no $stage.spef"
        fi
    fi

    # ----------------------------------------------------------------------
    # Judge: both modes, both corners, on the stage's own extraction
    # ----------------------------------------------------------------------
    judged=$stage
    [ "$routed" -eq 0 ] && judged=$input
    set_aside_name=${stage}_round$round
    judge "$round" "$name" "$stage" "$judged" "$figures"
    case $verdict in
        0)
            echo "eco_stage: $stage: targets met in round $round"
            exit 0
            ;;
        10)
            ;;
        11)
            set_aside "${stage}_round$round"
            fail "round $round missed its targets and did not improve on round $((round - 1)) ($figures)"
            ;;
        *)
            set_aside "${stage}_round$round"
            fail "judge step of round $round failed (exit $verdict, $logs/${name}_judge.log)"
            ;;
    esac

    # ----------------------------------------------------------------------
    # Next round from the routed result and its extraction
    # ----------------------------------------------------------------------
    set_aside "${stage}_round$round"
    if [ "$round" -eq "$rounds" ]; then
        fail "targets missed after $rounds rounds ($figures)"
    fi
    repair_input=${stage}_round$round
    [ "$routed" -eq 1 ] && parasitics=$repair_input
    # The stage's own mode is repaired while it misses, then the other.
    missed=$(sed -n 's/^missed_modes //p' "$figures")
    case " $missed " in
        *" $own_mode "*) repair_mode=$own_mode ;;
        *) repair_mode=${missed%% *} ;;
    esac
    [ "$repair_mode" = func ] || [ "$repair_mode" = shift ] \
        || fail "no mode to repair in $figures ('$missed')"
done
