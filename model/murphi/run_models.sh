#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_models.sh
# Check the Murphi protocol models with rumur
# -----------------------------------------------------------------------------
set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
repo_dir=$(cd "$model_dir/../.." && pwd)
build_dir=${BUILD_DIR:-$repo_dir/build/murphi}
threads=${MODEL_THREADS:-4}
time_limit=300

# =============================================================================
# Tools
# =============================================================================

for tool in rumur cc timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "FAIL: $tool not found (apt package rumur, a C compiler, coreutils)"
        exit 1
    fi
done

mkdir -p "$build_dir"

# =============================================================================
# Models
# =============================================================================

status=0
for model in sae_protocol sae_pipeline; do
    log=$build_dir/$model.log

    if ! rumur --threads "$threads" --colour off --output "$build_dir/$model.c" "$model_dir/$model.m" >"$log" 2>&1; then
        echo "FAIL: $model: rumur could not translate the model, see $log"
        status=1
        continue
    fi

    if ! cc -O2 -mcx16 -o "$build_dir/$model" "$build_dir/$model.c" -lpthread >>"$log" 2>&1; then
        echo "FAIL: $model: the verifier did not compile, see $log"
        status=1
        continue
    fi

    start=$(date +%s)
    timeout "$time_limit" "$build_dir/$model" >>"$log" 2>&1
    rc=$?
    elapsed=$(( $(date +%s) - start ))

    # rumur's verifier exits 0 only when every property holds
    if [ "$rc" -eq 124 ]; then
        echo "FAIL: $model: no result within $time_limit s, see $log"
        status=1
    elif [ "$rc" -ne 0 ] || ! grep -q "No error found" "$log"; then
        echo "FAIL: $model: $(grep -m1 -A2 'error trace for' "$log" | tail -1 | sed 's/^[[:space:]]*//; s/\.$//'), see $log"
        status=1
    else
        states=$(grep -E '^[[:space:]]*[0-9]+ states, ' "$log" | tail -1 | sed 's/^[[:space:]]*//; s/\.$//')
        echo "PASS: $model: $states (${elapsed} s wall)"
    fi
done

exit $status
