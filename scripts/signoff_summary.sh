#!/bin/bash
# =============================================================================
# signoff_summary.sh
# Summary of the parts of make signoff: fails on any part that failed or
# left no exit status
# Usage: scripts/signoff_summary.sh CHECKS_DIR PART...
# =============================================================================
set -uo pipefail
dir=$1
shift
if [ $# -eq 0 ]; then
    echo "signoff_summary: no parts given"
    exit 2
fi
failed=0
echo
echo "=== sign-off parts"
for part in "$@"; do
    log=$dir/part_$part.log
    status_file=$dir/part_$part.status
    if [ ! -f "$status_file" ]; then
        echo "part $part: did not run (no $status_file)"
        failed=$((failed + 1))
        continue
    fi
    status=$(cat "$status_file")
    last=$(tail -n 1 "$log" 2>/dev/null)
    if [ "$status" = 0 ] && [[ $last =~ ^[0-9]+\ passed,\ 0\ failed$ ]]; then
        echo "part $part: $last"
    else
        echo "part $part: FAILED, exit $status, $last (see $log)"
        grep '^failed: ' "$log" 2>/dev/null | sed 's/^/    /'
        failed=$((failed + 1))
    fi
done
if [ "$failed" -eq 0 ]; then
    echo "sign-off parts: all $# passed"
else
    echo "sign-off parts: $failed of $# failed or did not run"
fi
[ "$failed" -eq 0 ]
