#!/bin/bash
# =============================================================================
# ci.sh
# Landing checks, each counted as passed or failed
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

# A sign-off run passes here when its verdict is PASS, OPEN or PARTIAL.
verdict() {
    local log=$1
    shift
    signoff run "$@" 2>&1 | tee "$log"
    local code=${PIPESTATUS[0]}
    [ "$code" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

mkdir -p build/ci

step "views" make views
step "model tests" python3 -m unittest discover -s model -p 'test_*.py'
step "top function" verdict build/ci/top_function.log signoff/sae_top.toml --only lock,design,bench,mutants
step "slice function" verdict build/ci/slice_function.log signoff/sae_slice.toml --only lock,design
step "slice global placement" make slice-gpl THREADS="$THREADS"
step "slice floorplan targets" make slice-check-floorplan THREADS="$THREADS"
step "floorplan check fails on a bad input" make slice-check-floorplan-fault THREADS="$THREADS"
step "slice early" verdict build/ci/slice_early.log signoff/sae_slice.toml --early build/sae_slice/3_gpl.odb
step "top synthesis" make top-synth THREADS="$THREADS"
step "top early" verdict build/ci/top_early.log signoff/sae_top.toml --early build/sae_top/1_synth.v

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
