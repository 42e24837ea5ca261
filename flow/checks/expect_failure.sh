#!/usr/bin/env bash
# ==============================================================================
# expect_failure.sh
# Runs a check on a bad input and wants its failure
# ==============================================================================

set -u

if [ $# -lt 4 ] || [ "$3" != "--" ]; then
    echo "usage: expect_failure.sh EXPECTED LOG -- COMMAND..." >&2
    exit 2
fi

expected=$1
log=$2
shift 3
name=$(basename "$expected" .txt)

if [ ! -s "$expected" ]; then
    echo "$name: $expected is missing"
    exit 1
fi

mkdir -p "$(dirname "$log")"
status=0
"$@" > "$log" 2>&1 || status=$?

if [ $status -eq 0 ]; then
    tail -n 20 "$log"
    echo "$name: the check passed on its bad input"
    exit 1
fi

# Every line of the expected file must stand in the output.
missing=0
lines=0
while IFS= read -r line; do
    case $line in
        "" | "#"*) continue ;;
    esac
    lines=$((lines + 1))
    if ! grep -qF -- "$line" "$log"; then
        echo "$name: no '$line' in $log"
        missing=$((missing + 1))
    fi
done < "$expected"

if [ $lines -eq 0 ]; then
    echo "$name: $expected holds no line to look for"
    exit 1
fi
if [ $missing -gt 0 ]; then
    tail -n 20 "$log"
    exit 1
fi
echo "$name: fails as expected (exit $status, $lines lines found)"
