#!/usr/bin/env bash
# ==========================================================================
# stage_hashes.sh : content hash and main figures of each stage's result
# ==========================================================================
# Usage: scripts/stage_hashes.sh [LOG_DIR] [OTHER_LOG_DIR]
# Lists the "STAGE HASH" lines that the stages write to their logs (flow/
# common.tcl, stage_hash), in stage order. Given a second build's log
# folder, it compares the two and names the first stage whose result
# differs. Fails if a log folder holds no such line or a stage is missing
# from the second build.
set -euo pipefail
logs=${1:-build/flow/logs}
other=${2:-}

collect() {
    local dir=$1
    [ -d "$dir" ] || { echo "missing log folder $dir" >&2; return 1; }
    # The last hash line of each stage wins (a routing retry writes again).
    grep -h '^STAGE HASH ' "$dir"/*.log 2>/dev/null \
        | awk '{ line[$3] = $0 } END { for (s in line) print line[s] }' | sort -k3,3V
}

first=$(collect "$logs")
[ -n "$first" ] || { echo "no STAGE HASH lines in $logs" >&2; exit 1; }
if [ -z "$other" ]; then
    echo "$first" | awk '{ $1 = ""; $2 = ""; print substr($0, 3) }'
    exit 0
fi
second=$(collect "$other")
[ -n "$second" ] || { echo "no STAGE HASH lines in $other" >&2; exit 1; }
join -j 1 <(echo "$first" | awk '{ print $3, $5 }' | sort) \
          <(echo "$second" | awk '{ print $3, $5 }' | sort) -a 1 -e missing -o 0,1.2,2.2 \
    | sort -k1,1V | awk '
    { same = ($2 == $3); printf "%-22s %s %s\n", $1, substr($2, 1, 16), same ? "same" : "DIFFERS " substr($3, 1, 16)
      if (!same && first == "") first = $1 }
    END { if (first != "") { print "first stage that differs: " first; exit 2 } else print "every stage the same" }'
