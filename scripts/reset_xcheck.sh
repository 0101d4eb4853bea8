#!/bin/bash
# =============================================================================
# reset_xcheck.sh
# Four-state reset simulation of sae_top in Icarus
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

# The ECO revision runs on the patched copy that make eco-rtl writes.
case ${REVISION:-base} in
    base) sources=""
          out=${1:-build/xcheck} ;;
    eco)  sources=${ECO_SRC:-build/eco/src}/
          out=${1:-build/xcheck/eco}
          [ -f "${sources}.patched" ] || { echo "reset_xcheck: FAILED, no patched ECO sources in $sources (make eco-rtl)"; exit 1; } ;;
    *)    echo "reset_xcheck: REVISION must be base or eco"; exit 2 ;;
esac
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

# Icarus starts every register at X, which is what this check needs. The
# clock gate comes from the kit's cell model, whose latch primitive lives in
# the INVBUF file.
iverilog -g2012 -o "$out/xcheck.vvp" -s sae_reset_xcheck_tb \
    "${sources}tests/xcheck/sae_reset_xcheck_tb.sv" "${sources}sim/fakeregfile_128x64.sv" "${sources}"rtl/*.sv \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    >"$out/build.log" 2>&1 || { cat "$out/build.log"; echo "reset_xcheck: build failed"; exit 1; }

timeout 600 vvp -n "$out/xcheck.vvp" >"$out/run.log" 2>&1 || true
grep -m 20 -E "XCHECK" "$out/run.log" || true
if grep -q "^XCHECK PASS" "$out/run.log" && ! grep -q "XCHECK FAIL" "$out/run.log"; then
    echo "reset_xcheck: passed"
else
    echo "reset_xcheck: FAILED (see $out/run.log)"
    exit 1
fi
