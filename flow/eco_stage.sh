#!/usr/bin/env bash
# ==========================================================================
# eco_stage.sh : one post-route ECO stage, repair and routing in sessions
# of their own
# ==========================================================================
# Usage: flow/eco_stage.sh STAGE SCRIPT THREADS
#   STAGE   output name, e.g. 5_3_eco_shift
#   SCRIPT  flow/eco_shift.tcl or flow/eco_func.tcl
#   THREADS thread count of every session (fixed, so that runs repeat)
# Environment: FLOW_BUILD (default build/flow), OPENROAD (default openroad),
# ECO_ROUTE_ATTEMPTS (default 4).
#
# 1. SCRIPT without ECO_ROUTE_ATTEMPT repairs, global-routes and saves
#    results/STAGE_groute.odb (log: logs/STAGE.log).
# 2. SCRIPT with ECO_ROUTE_ATTEMPT=N routes that database and saves
#    results/STAGE.odb (log: logs/STAGE_routeN.log). An attempt that the
#    router stops on a pin without access point (DRT-1231) adds the pin to
#    reports/STAGE_route_pins.txt and the next attempt begins from the same
#    saved database. Any other failure, or a stop in the last attempt,
#    fails the stage.
set -u -o pipefail

if [ $# -ne 3 ]; then
    echo "usage: $0 STAGE SCRIPT THREADS" >&2
    exit 2
fi
stage=$1
script=$2
threads=$3
build=${FLOW_BUILD:-build/flow}
openroad=${OPENROAD:-openroad}
attempts=${ECO_ROUTE_ATTEMPTS:-4}
results=$build/results
reports=$build/reports
logs=$build/logs
pins=$reports/${stage}_route_pins.txt

fail() {
    echo "eco_stage: $stage: $*" >&2
    exit 1
}

[ -f "$script" ] || fail "no script $script"
command -v "$openroad" > /dev/null || fail "no $openroad on PATH"
mkdir -p "$results" "$reports" "$logs"
rm -f "$results/$stage.odb" "$results/${stage}_groute.odb" "$pins" "$logs/${stage}"_route*.log

# 1. Repair and incremental global routing.
if ! FLOW_THREADS=$threads "$openroad" -exit -no_init -threads "$threads" "$script" \
        > "$logs/$stage.log" 2>&1; then
    tail -20 "$logs/$stage.log" >&2
    fail "repair session failed (logs/$stage.log)"
fi
[ -f "$results/${stage}_groute.odb" ] || fail "repair session saved no ${stage}_groute.odb"

# 2. Detailed routing, attempt by attempt.
: > "$pins"
for attempt in $(seq 1 "$attempts"); do
    log=$logs/${stage}_route$attempt.log
    echo "eco_stage: $stage: routing attempt $attempt (log: $log)"
    if ECO_ROUTE_ATTEMPT=$attempt FLOW_THREADS=$threads \
            "$openroad" -exit -no_init -threads "$threads" "$script" > "$log" 2>&1; then
        [ -f "$results/$stage.odb" ] || fail "attempt $attempt ended without $stage.odb"
        echo "eco_stage: $stage: routed in attempt $attempt"
        exit 0
    fi
    rm -f "$results/$stage.odb"
    # The router's line: [ERROR DRT-1231] Pin INST/TERM does not have access point
    stop=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log")
    if [ -z "$stop" ]; then
        tail -20 "$log" >&2
        fail "attempt $attempt failed other than on a pin without access point ($log)"
    fi
    if [ "$(grep -c '^\[ERROR ' "$log")" -ne "$(printf '%s\n' "$stop" | wc -l)" ]; then
        tail -20 "$log" >&2
        fail "attempt $attempt has errors other than DRT-1231 ($log)"
    fi
    printf '%s\n' "$stop" >> "$pins"
    echo "eco_stage: $stage: attempt $attempt stopped at $(printf '%s\n' "$stop" | tr '\n' ' ')"
done
fail "no routing attempt of $attempts finished; stop pins in $pins"
