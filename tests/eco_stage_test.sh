#!/usr/bin/env bash
# ==========================================================================
# eco_stage_test.sh : flow/eco_stage.sh against a stand-in router
# ==========================================================================
# A stand-in for openroad plays the repair session and the routing
# attempts, so that each way the stage can end is seen: a stop on a pin
# without access point followed by a routed attempt (pass), a stop in every
# attempt, another router error, a DRT-1231 stop beside another error, and
# a repair session that saves nothing (each a failure).
set -u -o pipefail
cd "$(dirname "$0")/.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The stand-in: STUB names the case; it reads ECO_ROUTE_ATTEMPT as the
# stage does, and writes what the real sessions write.
cat > "$work/openroad" <<'EOF'
#!/usr/bin/env bash
results=$FLOW_BUILD/results
reports=$FLOW_BUILD/reports
stage=5_3_eco_shift
if [ -z "${ECO_ROUTE_ATTEMPT:-}" ]; then
    [ "$STUB" = no_groute ] && exit 0
    echo "repair" && touch "$results/${stage}_groute.odb" && exit 0
fi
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
    both)      echo "[ERROR GRT-0001] something"; stop "$a" ;;
    no_groute) exit 0 ;;
esac
EOF
chmod +x "$work/openroad"

failures=0
run_case() {
    local name=$1 want=$2
    local build=$work/$name
    mkdir -p "$build"
    STUB=$name FLOW_BUILD=$build OPENROAD=$work/openroad \
        bash flow/eco_stage.sh 5_3_eco_shift flow/eco_shift.tcl 2 > "$work/$name.out" 2>&1
    local rc=$?
    if { [ "$want" = pass ] && [ $rc -ne 0 ]; } || { [ "$want" = fail ] && [ $rc -eq 0 ]; }; then
        echo "eco_stage case $name: exit $rc, expected $want"
        sed 's/^/    /' "$work/$name.out"
        failures=$((failures + 1))
    else
        echo "eco_stage case $name: exit $rc ($want) as expected"
    fi
}

run_case retry pass
# The third attempt must have seen both earlier stop pins, in order.
if ! grep -qx 'attempt 3 pins: u_x.q\\\[1\\\]$_DFF_P_/SI u_x.q\\\[2\\\]$_DFF_P_/SI ' \
        "$work/retry/logs/5_3_eco_shift_route3.log"; then
    echo "eco_stage case retry: attempt 3 did not get the stop pins of attempts 1 and 2"
    sed 's/^/    /' "$work/retry/logs/5_3_eco_shift_route3.log"
    failures=$((failures + 1))
fi
run_case always fail
run_case other fail
run_case both fail
run_case no_groute fail

if [ $failures -ne 0 ]; then
    echo "ECO STAGE TEST FAIL ($failures)"
    exit 1
fi
echo "ECO STAGE TEST PASS"
