#!/bin/bash
# =============================================================================
# run_faults.sh
# Planted faults that the idle power check must fail
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

# Options such as --dev pass through to every run
options=("$@")
status=0

expect_failure() {
    local fault=$1 message=$2
    local out=build/idle_power/fault_$fault
    if [ "${REVISION:-base}" = eco ]; then
        out=build/idle_power/eco/fault_$fault
    fi
    mkdir -p "$out"
    if bash scripts/idle_power.sh "${options[@]}" --fault "$fault" --out "$out" >"$out/run.log" 2>&1; then
        echo "fault $fault: the check passed, so it is blind to this fault"
        status=1
    elif grep -q "$message" "$out/run.log"; then
        echo "fault $fault: failed as it must: $(grep -m1 "$message" "$out/run.log" | sed 's/^idle_power: //')"
    else
        echo "fault $fault: failed, but without \"$message\" (see $out/run.log)"
        status=1
    fi
}

expect_failure gates_open     "over the specification's"
expect_failure busy_idle      "idle window has port traffic"
expect_failure lazy_sustained "below one row every 4 cycles"
expect_failure unannotated    "pins annotated"

exit $status
