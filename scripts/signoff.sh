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
# committed from the run that the README names. A release run
# (SIGNOFF_FLAGS=--release) applies the release bars and compares with the
# committed record instead of writing it.
SIGNOFF_FLAGS=${SIGNOFF_FLAGS:---record}
signoff_pass() {
    local name=$1
    local log=build/signoff_checks/$name.log
    signoff run signoff/$name.toml -j "$THREADS" $SIGNOFF_FLAGS 2>&1 | tee "$log"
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

# The ECO reset simulation must fail on a copy of the patched sources whose
# new threshold field has no reset.
planted_eco_xcheck() {
    local copy=build/signoff_checks/xcheck_eco_fault
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -a "${ECO_SRC:-build/eco/src}" "$copy/src" || return 1
    patch -s -p1 -d "$copy/src" <tests/faults/xcheck_eco_threshold_without_reset.patch || return 1
    if env REVISION=eco ECO_SRC="$copy/src" bash scripts/reset_xcheck.sh "$copy/run" >"$copy/check.log" 2>&1; then
        echo "reset_xcheck passed on the planted fault (see $copy/check.log)"
        return 1
    fi
    tail -n 3 "$copy/check.log"
    grep -q "^XCHECK FAIL .*: in_ready=x " "$copy/check.log"
}

# The parts run in the order given, all of them by default. base and eco
# name the parts of one revision. make runs several parts side by side, each
# with its own log, once the databases that it reads are built.
all_parts="slice-signoff top-signoff slice-checks top-checks ir eco-slice-signoff eco-top-signoff eco-slice-checks eco-top-checks eco-ir eco3-top-signoff eco3-top-checks faults"
base_parts="slice-signoff top-signoff slice-checks top-checks ir"
eco_parts="eco-slice-signoff eco-top-signoff eco-slice-checks eco-top-checks eco-ir"
parts=""
for part in ${*:-$all_parts}; do
    case $part in
        base) parts="$parts $base_parts" ;;
        eco) parts="$parts $eco_parts" ;;
        *)
            if [[ " $all_parts " != *" $part "* ]]; then
                echo "usage: scripts/signoff.sh [base] [eco] [PART ...], PART one of: $all_parts"
                exit 2
            fi
            parts="$parts $part"
            ;;
    esac
done

for part in $parts; do
case $part in

# -----------------------------------------------------------------------------
# Sign-off command
# -----------------------------------------------------------------------------

slice-signoff) step "sae_slice sign-off" signoff_pass sae_slice ;;
top-signoff)   step "sae_top sign-off" signoff_pass sae_top ;;

# -----------------------------------------------------------------------------
# Own checks
# -----------------------------------------------------------------------------

slice-checks)
    step "four-state reset simulation" bash scripts/reset_xcheck.sh build/signoff_checks/xcheck
    step "scan shift, slice" bash scripts/scan_shift.sh slice
    step "layout figures, slice" bash scripts/layout_figures.sh slice
    step "spare map, slice" bash scripts/spare_map.sh slice
    ;;
top-checks)
    step "scan shift, top" bash scripts/scan_shift.sh top
    step "flat timing" bash scripts/flat_timing.sh
    step "layout figures, top" bash scripts/layout_figures.sh top
    step "idle power" bash scripts/idle_power.sh
    step "spare map, top" bash scripts/spare_map.sh top
    ;;
# The IR split reads both levels' sign-off reports.
ir) step "IR split" python3 scripts/ir_split.py ;;

# -----------------------------------------------------------------------------
# ECO revision
# -----------------------------------------------------------------------------

eco-slice-signoff) step "sae_slice_eco1 sign-off" signoff_pass sae_slice_eco1 ;;
eco-top-signoff)   step "sae_top_eco2 sign-off" signoff_pass sae_top_eco2 ;;
eco-slice-checks)
    step "four-state reset simulation, ECO" env REVISION=eco bash scripts/reset_xcheck.sh build/signoff_checks/xcheck_eco
    step "scan shift, ECO slice" env REVISION=eco bash scripts/scan_shift.sh slice
    step "layout figures, ECO slice" env REVISION=eco bash scripts/layout_figures.sh slice
    ;;
eco-top-checks)
    step "scan shift, ECO top" env REVISION=eco bash scripts/scan_shift.sh top
    step "flat timing, ECO" env REVISION=eco bash scripts/flat_timing.sh
    step "layout figures, ECO top" env REVISION=eco bash scripts/layout_figures.sh top
    step "idle power, ECO" env REVISION=eco bash scripts/idle_power.sh
    ;;
eco-ir) step "IR split, ECO" env REVISION=eco python3 scripts/ir_split.py ;;

# ECO 3 is made in metal alone on ECO 2's top, so its own checks are the scan
# shift through the spare register and the clock wiring report.
eco3-top-signoff) step "sae_top_eco3 sign-off" signoff_pass sae_top_eco3 ;;
eco3-top-checks)
    step "scan shift, ECO 3 top" env REVISION=eco3 bash scripts/scan_shift.sh top
    step "clock wiring report, ECO 3" test -s build/eco3/sae_top/reports/eco3_wiring.txt
    ;;

# -----------------------------------------------------------------------------
# Own checks on bad inputs
# -----------------------------------------------------------------------------

# Each must fail on its planted fault, and the script returns 0 when it does.
# The ECO revision's checks run the same code on other files, so their faults
# are those of the base revision, except for the reset simulation below and
# the IR split's ECO report pairs.
faults)
    step "scan shift fails on a broken chain" bash scripts/scan_shift.sh slice --fault chain_break
    step "flat timing fails on bad inputs" planted_flat_timing tight-sdc
    step "layout figures fail on bad inputs" bash scripts/layout_figures.sh faults
    step "idle power fails on bad inputs" bash tests/power/run_faults.sh
    step "IR split fails on bad inputs" python3 scripts/ir_split.py --fixtures
    step "spare map fails on a missing spare" bash scripts/spare_map.sh fault
    step "four-state reset simulation, ECO, fails on a bad input" planted_eco_xcheck
    step "ECO clock wiring report fails on bad inputs" bash tests/eco_wiring_fixtures.sh build/signoff_checks/eco_wiring
    ;;
esac
done

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
