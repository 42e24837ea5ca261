#!/usr/bin/env bash
# ==============================================================================
# own_checks.sh
# Runs the own checks against the pending list
# ==============================================================================

set -u

if [ $# -lt 3 ]; then
    echo "usage: own_checks.sh PENDING LOG_DIR KEY=TARGET..." >&2
    exit 2
fi

pending=$1
log_dir=$2
shift 2
make_command=${MAKE:-make}
mkdir -p "$log_dir"

# Own rows carry a key without a colon.
pending_reason() {
    [ -f "$pending" ] || return 1
    awk -v key="$1" '$1 == key { $1 = ""; sub(/^ +/, ""); print; found = 1 } END { exit !found }' "$pending"
}

passed=0
failed=0
open=0
skipped=0

for pair in "$@"; do
    key=${pair%%=*}
    target=${pair#*=}
    log=$log_dir/$key.log

    status=0
    $make_command --no-print-directory "$target" > "$log" 2>&1 || status=$?
    summary=$(grep -E "^$key: " "$log" | tail -n 1)
    reason=$(pending_reason "$key")
    listed=$?

    if [ -z "$summary" ]; then
        summary="$key: no summary line, see $log"
        [ "$status" -eq 0 ] && status=1
        tail -n 5 "$log" | sed 's/^/    /'
    fi

    if [ "$status" -eq 0 ]; then
        if [ $listed -eq 0 ]; then
            echo "FAIL $key: passes but stands in $pending, so its row must go"
            echo "    $summary"
            failed=$((failed + 1))
        elif [[ $summary == *" N/A" ]]; then
            echo "N/A  $summary"
            skipped=$((skipped + 1))
        else
            echo "PASS $summary"
            passed=$((passed + 1))
        fi
    elif [ $listed -eq 0 ]; then
        echo "OPEN $summary"
        echo "    pending: $reason"
        open=$((open + 1))
    else
        echo "FAIL $summary"
        failed=$((failed + 1))
    fi
done

echo "open: $open"
echo "own-checks: $passed passed, $failed failed, $skipped skipped"
[ $failed -eq 0 ]
