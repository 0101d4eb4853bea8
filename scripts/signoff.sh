#!/bin/bash
# =============================================================================
# signoff.sh
# Sign-off of both levels and the project's own checks
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
passed=0
failed=0
failures=()
mkdir -p build/signoff_checks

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

# Only SIGNOFF PASS signs a level off. OPEN still counts as a miss here.
# Each run writes its figures to runs/signoff.csv (--record), which is
# committed from the run that the README names.
signoff_pass() {
    local name=$1
    local log=build/signoff_checks/$name.log
    signoff run signoff/$name.toml -j "$THREADS" --record 2>&1 | tee "$log"
    grep -q '^SIGNOFF PASS' "$log"
}

# The flat timing check exits 1 on a caught fault and 3 on a missed one.
planted_flat_timing() {
    local log=build/signoff_checks/flat_timing_$1.log
    bash scripts/flat_timing.sh --fault "$1" >"$log" 2>&1
    local code=$?
    tail -n 3 "$log"
    [ "$code" -eq 1 ] && grep -q "planted fault $1 caught" "$log"
}

# -----------------------------------------------------------------------------
# Sign-off command
# -----------------------------------------------------------------------------

step "sae_slice sign-off" signoff_pass sae_slice
step "sae_top sign-off" signoff_pass sae_top

# -----------------------------------------------------------------------------
# Own checks
# -----------------------------------------------------------------------------

step "four-state reset simulation" bash scripts/reset_xcheck.sh build/signoff_checks/xcheck
step "scan shift, slice" bash scripts/scan_shift.sh slice
step "scan shift, top" bash scripts/scan_shift.sh top
step "flat timing" bash scripts/flat_timing.sh
step "layout figures, slice" bash scripts/layout_figures.sh slice
step "layout figures, top" bash scripts/layout_figures.sh top
step "idle power" bash scripts/idle_power.sh
step "IR split" python3 scripts/ir_split.py

# -----------------------------------------------------------------------------
# Own checks on bad inputs
# -----------------------------------------------------------------------------

# Each must fail on its planted fault, and the script returns 0 when it does.
step "scan shift fails on a broken chain" bash scripts/scan_shift.sh slice --fault chain_break
step "flat timing fails on bad inputs" planted_flat_timing tight-sdc
step "layout figures fail on bad inputs" bash scripts/layout_figures.sh faults
step "idle power fails on bad inputs" bash tests/power/run_faults.sh
step "IR split fails on bad inputs" python3 scripts/ir_split.py --fixtures

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
