#!/usr/bin/env bash
# ==========================================================================
# eco_stage_test.sh : flow/eco_stage.sh against a stand-in openroad
# ==========================================================================
set -u -o pipefail
cd "$(dirname "$0")/.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

stage=5_3_eco_shift

# --------------------------------------------------------------------------
# Stand-in openroad
# --------------------------------------------------------------------------
# STUB names the case. The stand-in tells the sessions apart by their
# environment, as the real scripts do, writes what the real sessions
# write, and logs each repair and judge session to FLOW_BUILD/sessions.txt.
# Judge reports have the layout of flow/eco_judge.tcl, with the misses
# that the case gives for the round.
cat > "$work/openroad" <<'EOF'
#!/usr/bin/env bash
results=$FLOW_BUILD/results
reports=$FLOW_BUILD/reports
stage=5_3_eco_shift

# Misses of a round, one a line: MODE CORNER CHECK NAME VALUE (slack in ps,
# or slew in ps for slew).
misses() {
    local round=$1
    # Round 0 judges the stage's input: it misses what the first round's
    # repair starts from, except where the case passes the input through.
    if [ "$round" = 0 ]; then
        case $STUB in
            through)          ;;
            swap|swap_miss)   echo "func slow setup u_ffe.q[1]\$_DFF_P_/D -5.00" ;;
            improve|stuck|limit) misses 1 ;;
            *)                echo "shift fast hold u_x.q[0]\$_DFF_P_/D -3.83" ;;
        esac
        return
    fi
    # The same-layout try meets the targets, or mends only part of the miss.
    if [ "$round" = swap ]; then
        [ "$STUB" = swap_miss ] && echo "func slow setup u_ffe.q[1]\$_DFF_P_/D -1.20"
        return
    fi
    case $STUB in
        improve)
            [ "$round" -eq 1 ] && echo "shift fast hold u_wander_restore.u_delay_line.stage_word[116]\$_DFF_P_/D -9.41"
            ;;
        stuck)
            echo "func slow setup u_ffe.g_group[3].g_lane[1].u_lane.y[7]\$_SDFF_PN0_/D -2.81"
            echo "shift fast hold u_wander_restore.u_delay_line.stage_word[116]\$_DFF_P_/D -9.41"
            echo "shift slow slew u_wander_restore.u_delay_line.stage_word[116]\$_DFF_P_/D 376.30"
            ;;
        limit)
            echo "func slow setup u_ffe.q[1]\$_DFF_P_/D -$((4 - round)).50"
            ;;
        *)
            ;;
    esac
}

path_header() {
    echo "$1 group clk_ln"
    echo
    echo "                                     Required  Actual"
    echo "Endpoint                               Delay   Delay   Slack"
    echo "------------------------------------------------------------"
}

judge_report() {
    local mode=$JUDGE_MODE corner=$JUDGE_CORNER round list side
    round=$ECO_ROUND
    list=$(misses "$round")
    echo "JUDGE STAGE $JUDGE_STAGE MODE $mode CORNER $corner PARASITICS $JUDGE_PARASITICS"
    for check in setup hold; do
        side=max_delay/setup
        [ "$check" = hold ] && side=min_delay/hold
        lines=$(printf '%s\n' "$list" | awk -v m="$mode" -v c="$corner" -v k="$check" \
            '$1 == m && $2 == c && $3 == k {
                printf "%s (DFFHQNx1_ASAP7_75t_R)  100.00  %.2f  %.2f (VIOLATED)\n", $4, 100 - $5, $5 }')
        echo "JUDGE BEGIN $mode $corner $check worst"
        path_header "$side"
        if [ -n "$lines" ]; then
            echo "$lines"
        else
            echo "u_ffe.q[0]\$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)  100.00   80.00   20.00 (MET)"
        fi
        echo
        echo "JUDGE END $mode $corner $check worst"
        echo "JUDGE BEGIN $mode $corner $check violators"
        if [ -n "$lines" ]; then
            path_header "$side"
            echo "$lines"
        else
            echo "No paths found."
        fi
        [ "$STUB" = unparsed ] && echo "Warning: 3 paths were not reported"
        echo
        echo "JUDGE END $mode $corner $check violators"
    done
    if [ "$STUB" != section ] || [ "$mode-$corner" != shift-fast ]; then
        lines=$(printf '%s\n' "$list" | awk -v m="$mode" -v c="$corner" \
            '$1 == m && $2 == c && $3 == "slew" { printf "%s  320.00  %.2f  %.2f (VIOLATED)\n", $4, $5, 320 - $5 }')
        echo "JUDGE BEGIN $mode $corner slew"
        if [ -n "$lines" ]; then
            echo "max slew"
            echo
            echo "Pin                                    Limit    Slew   Slack"
            echo "------------------------------------------------------------"
            echo "$lines"
            echo
        fi
        echo "JUDGE END $mode $corner slew"
    fi
    echo "JUDGE BEGIN $mode $corner capacitance"
    echo "JUDGE END $mode $corner capacitance"
    echo "JUDGE COMPLETE"
}

# Judge session
if [ -n "${JUDGE_MODE:-}" ]; then
    echo "judge: views ready"
    echo "judge round $ECO_ROUND stage $JUDGE_STAGE mode $JUDGE_MODE corner $JUDGE_CORNER" \
        "parasitics $JUDGE_PARASITICS" >> "$FLOW_BUILD/sessions.txt"
    [ "$STUB" = crash ] && { echo "Error: eco_judge.tcl, 40 FLW-100"; exit 1; }
    [ "$STUB" = missing ] && exit 0
    judge_report > "$JUDGE_REPORT"
    exit 0
fi

# Extraction session
if [ -n "${EXTRACT_STAGE:-}" ]; then
    [ "$STUB" = no_spef ] && exit 0
    touch "$results/$EXTRACT_STAGE.spef"
    exit 0
fi

# Same-layout try
if [ -n "${ECO_SWAP_OUTPUT:-}" ]; then
    echo "swap input $ECO_REPAIR_INPUT parasitics $ECO_REPAIR_PARASITICS output $ECO_SWAP_OUTPUT" \
        >> "$FLOW_BUILD/sessions.txt"
    touch "$results/$ECO_SWAP_OUTPUT.odb"
    exit 0
fi

# Repair session
if [ -z "${ECO_ROUTE_ATTEMPT:-}" ]; then
    echo "$ECO_ROUND" > "$FLOW_BUILD/round"
    echo "repair round $ECO_ROUND input $ECO_REPAIR_INPUT parasitics $ECO_REPAIR_PARASITICS mode $ECO_REPAIR_MODE" \
        >> "$FLOW_BUILD/sessions.txt"
    [ "$STUB" = no_groute ] && exit 0
    if [ "$STUB" = layout ]; then
        touch "$results/$stage.odb"
    else
        touch "$results/${stage}_groute.odb"
    fi
    exit 0
fi

# Routing attempt
a=$ECO_ROUTE_ATTEMPT
echo "attempt $a pins: $(tr '\n' ' ' < "$reports/${stage}_route_pins.txt")"
stop() {
    echo "[ERROR DRT-1231] Pin u_x.q\\[$1\\]\$_DFF_P_/SI does not have access point"
    echo "Error: eco_route.tcl, 120 DRT-1231"
    exit 1
}
case $STUB in
    retry)     [ "$a" -lt 3 ] && stop "$a"; touch "$results/$stage.odb"; exit 0 ;;
    always)    stop "$a" ;;
    other)     echo "[ERROR DRT-0206] checkConnectivity error"; exit 1 ;;
    broken)    if [ "$a" -lt 2 ]; then
                   echo "Error: checkConnectivity break, net clk_mac"
                   echo "[ERROR DRT-0206] checkConnectivity error."
                   echo "Error: eco_route.tcl, 150 DRT-0206"
                   exit 1
               fi
               touch "$results/$stage.odb"; exit 0 ;;
    unnamed)   echo "Error: checkConnectivity break, net clk_mac"; exit 1 ;;
    both)      echo "[ERROR GRT-0001] something"; stop "$a" ;;
    *)         touch "$results/$stage.odb"; exit 0 ;;
esac
EOF
chmod +x "$work/openroad"

# --------------------------------------------------------------------------
# Cases
# --------------------------------------------------------------------------
failures=0
problem() {
    echo "eco_stage case $1: $2"
    failures=$((failures + 1))
}

# run_case NAME WANT MODES [same-layout]
run_case() {
    local name=$1 want=$2 modes=$3
    shift 3
    local build=$work/$name
    mkdir -p "$build/results"
    touch "$build/results/5_2_route.odb" "$build/results/5_2_route.spef"
    local swap=""
    case $name in swap*) swap=flow/eco_vt_setup.tcl ;; esac
    STUB=$name FLOW_BUILD=$build OPENROAD=$work/openroad ECO_ROUNDS=3 ECO_SWAP_SCRIPT=$swap \
        bash flow/eco_stage.sh $stage flow/eco_shift.tcl 5_2_route "$modes" 2 "$@" \
        > "$work/$name.out" 2>&1
    local rc=$?
    if { [ "$want" = pass ] && [ $rc -ne 0 ]; } || { [ "$want" = fail ] && [ $rc -eq 0 ]; }; then
        problem "$name" "exit $rc, expected $want"
        sed 's/^/    /' "$work/$name.out"
    else
        echo "eco_stage case $name: exit $rc ($want) as expected"
    fi
    # A stage that fails must leave no output that make could take as done.
    if [ "$want" = fail ] && [ -e "$build/results/$stage.odb" ]; then
        problem "$name" "failed but left results/$stage.odb"
    fi
}

expect() {
    local name=$1 file=$2 text=$3
    if ! grep -qF -- "$text" "$file"; then
        problem "$name" "no '$text' in $(basename "$file")"
        sed 's/^/    /' "$file"
    fi
}

# Routing stops on a pin without access point.
run_case retry pass shift
# The third attempt must have seen both earlier stop pins, in order.
if ! grep -qx 'attempt 3 pins: u_x.q\\\[1\\\]$_DFF_P_/SI u_x.q\\\[2\\\]$_DFF_P_/SI ' \
        "$work/retry/logs/${stage}_route3.log"; then
    problem retry "attempt 3 did not get the stop pins of attempts 1 and 2"
fi
# A broken net that the router names is freed in the next attempt.
run_case broken pass shift
if ! grep -qx 'attempt 2 pins: net clk_mac ' "$work/broken/logs/${stage}_route2.log"; then
    problem broken "attempt 2 did not get the broken net of attempt 1"
    sed 's/^/    /' "$work/broken/logs/${stage}_route2.log"
fi
# A break line without the router's DRT-0206 is not taken for one.
run_case unnamed fail shift
run_case always fail shift
run_case other fail shift
run_case both fail shift
run_case no_groute fail shift
run_case no_spef fail shift

# A shift-mode miss in a functional stage: the second round repairs the
# shift mode from the first round's routed result and its extraction, and
# passes.
run_case improve pass func,shift
expect improve "$work/improve/sessions.txt" \
    "repair round 2 input ${stage}_round1 parasitics ${stage}_round1 mode shift"
expect improve "$work/improve/sessions.txt" "judge round 2 stage $stage mode shift corner fast parasitics $stage"
[ -e "$work/improve/results/$stage.spef" ] || problem improve "no results/$stage.spef"

# The same misses twice: the stage stops after the second round with the
# figures, the worst endpoints and the pins over the slew limit.
run_case stuck fail func,shift
expect stuck "$work/stuck.out" "did not improve on round 1"
expect stuck "$work/stuck.out" 'func   slow   setup            -2.81       1  MISS'
expect stuck "$work/stuck.out" 'shift  fast   hold             -9.41       1  MISS'
expect stuck "$work/stuck.out" 'shift fast hold: u_wander_restore.u_delay_line.stage_word[116]$_DFF_P_/D -9.41'
expect stuck "$work/stuck.out" 'shift slow slew: u_wander_restore.u_delay_line.stage_word[116]$_DFF_P_/D 376.30/320.00'
[ "$(grep -c '^repair' "$work/stuck/sessions.txt")" -eq 2 ] || problem stuck "not two rounds"

# Improving misses that never reach the targets end at the round limit.
run_case limit fail func,shift
expect limit "$work/limit.out" "targets missed after 3 rounds"
expect limit "$work/limit.out" 'func slow setup: u_ffe.q[1]$_DFF_P_/D -1.50'
expect limit "$work/limit/sessions.txt" "repair round 3 input ${stage}_round2 parasitics ${stage}_round2 mode func"

# A judge that cannot be read fails the stage.
run_case missing fail func,shift
expect missing "$work/missing.out" "No such file"
run_case section fail func,shift
expect section "$work/section.out" "no section shift fast slew"
run_case unparsed fail func,shift
expect unparsed "$work/unparsed.out" "unparsed line in func slow setup violators: Warning"
run_case crash fail func,shift
expect crash "$work/crash.out" "judge session of round 0, mode func, corner slow failed"

# A stage that keeps the layout neither routes nor extracts, and is judged
# on its input's parasitics.
run_case layout pass func,shift same-layout
expect layout "$work/layout/sessions.txt" "judge round 1 stage $stage mode shift corner slow parasitics 5_2_route"
ls "$work/layout/logs/${stage}"_route*.log > /dev/null 2>&1 && problem layout "a routing session ran"

# An input that meets the targets is the output, with its parasitics, and
# nothing is repaired or routed.
run_case through pass func,shift
expect through "$work/through/sessions.txt" "judge round 0 stage 5_2_route mode shift corner fast parasitics 5_2_route"
grep -q -E '^(repair|swap)' "$work/through/sessions.txt" && problem through "a repair or swap session ran"
ls "$work/through/logs/${stage}"_route*.log > /dev/null 2>&1 && problem through "a routing session ran"
[ -e "$work/through/results/$stage.spef" ] || problem through "no results/$stage.spef"

# A same-layout try that meets the targets is the output, judged on the
# input's parasitics, with no repair or routing.
run_case swap pass func,shift
expect swap "$work/swap/sessions.txt" "swap input 5_2_route parasitics 5_2_route output ${stage}_swap"
expect swap "$work/swap/sessions.txt" "judge round swap stage ${stage}_swap mode func corner slow parasitics 5_2_route"
grep -q '^repair' "$work/swap/sessions.txt" && problem swap "a repair session ran"
[ -e "$work/swap/results/$stage.spef" ] || problem swap "no results/$stage.spef"
[ -e "$work/swap/results/${stage}_swap.odb" ] && problem swap "results/${stage}_swap.odb left beside the output"

# A try that misses is the first round's repair input, on the input's
# parasitics.
run_case swap_miss pass func,shift
expect swap_miss "$work/swap_miss/sessions.txt" \
    "repair round 1 input ${stage}_swap parasitics 5_2_route mode func"
expect swap_miss "$work/swap_miss/sessions.txt" "judge round 1 stage $stage mode func corner slow parasitics $stage"

if [ $failures -ne 0 ]; then
    echo "ECO STAGE TEST FAIL ($failures)"
    exit 1
fi
echo "ECO STAGE TEST PASS"
