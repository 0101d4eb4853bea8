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

# A deliberate fault, planted in a copy of the sources, must make a check fail
# with its own message.
expect_failure() {
    local patch=$1 message=$2
    shift 2
    local copy=build/ci/fault_$(basename "$patch" .patch)
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r rtl sim tests scripts constraints flow "$copy"/
    (cd "$copy" && patch -s -p1 <"$OLDPWD/$patch") || return 1
    local log=$copy/check.log
    if (cd "$copy" && "$@") >"$log" 2>&1; then
        echo "the check passed on the planted fault"
        return 1
    fi
    grep -q "$message" "$log"
}

mkdir -p build/ci

step "views" make views
step "model tests" python3 -m unittest discover -s model -p 'test_*.py'
step "four-state reset simulation" bash scripts/reset_xcheck.sh build/ci/xcheck
step "four-state reset simulation fails on a bad input" expect_failure tests/faults/xcheck_skid_count_without_reset.patch \
    "reset_xcheck: FAILED" bash scripts/reset_xcheck.sh
step "top function" verdict build/ci/top_function.log signoff/sae_top.toml --only lock,design,bench,mutants,coverage

# ECO revision bench on the patched copy. The ECO configuration includes the
# frozen check's exceptions that the ECO stage writes beside its database,
# which CI does not build, so the bench runs on a copy without that include.
eco_bench() {
    make eco-rtl || return 1
    sed 's|, *"build/eco/sae_top/eco2_frozen.toml"||' signoff/sae_top_eco2.toml >build/ci/sae_top_eco2_rtl.toml
    grep -q eco2_frozen build/ci/sae_top_eco2_rtl.toml && return 1
    verdict build/ci/eco_bench.log build/ci/sae_top_eco2_rtl.toml --only design,bench
}
step "ECO revision bench" eco_bench

# The ECO 3 revision's bench, whose run drain_ignored fails on ECO 2's RTL
eco3_bench() {
    make eco3-rtl || return 1
    verdict build/ci/eco3_bench.log signoff/sae_top_eco3.toml --only design,bench
}
step "ECO 3 revision bench" eco3_bench
step "ECO clock wiring report on fixtures" bash tests/eco_wiring_fixtures.sh build/ci/eco_wiring
step "slice function" verdict build/ci/slice_function.log signoff/sae_slice.toml --only lock,design,coverage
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
