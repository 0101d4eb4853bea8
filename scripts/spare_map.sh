#!/bin/bash
# =============================================================================
# spare_map.sh
# Spare cluster map of one level
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
kit_lefs=$FLOW_HOME/platforms/asap7/lef
lefs=(--lef "$kit_lefs/asap7_tech_1x_201209.lef"
      --lef "$kit_lefs/asap7sc7p5t_28_L_1x_220121a.lef"
      --lef "$kit_lefs/asap7sc7p5t_28_R_1x_220121a.lef"
      --lef "$kit_lefs/asap7sc7p5t_28_SL_1x_220121a.lef"
      --lef "$kit_lefs/fakeregfile_128x64.lef")
out=build/spare_map
mkdir -p "$out"

# Clusters and cells of each level, as the specification gives them
case $level in
    slice) def=build/sae_slice/6_final.def
           expected=(--expect-clusters 21 --expect-cells 336) ;;
    top)   def=build/sae_top/6_final.def
           expected=(--expect-clusters 17 --expect-cells 272)
           lefs+=(--lef build/sae_slice/views/sae_slice.lef) ;;
    fault) def=build/sae_slice/6_final.def
           expected=(--expect-clusters 21 --expect-cells 337) ;;
    *)     echo "usage: spare_map.sh slice|top|fault" >&2
           exit 2 ;;
esac

# The fault expects one spare more than the slice holds and must fail.
if [ "$level" = fault ]; then
    if "$PYTHON_EXE" scripts/spare_map.py "$def" "$out/fault.png" "$out/fault.txt" "${lefs[@]}" \
            "${expected[@]}" >"$out/fault.log" 2>&1; then
        echo "spare_map passed a slice with a spare missing"
        exit 1
    fi
    grep -q "expected 21 of 337" "$out/fault.log" || { cat "$out/fault.log"; exit 1; }
    echo "spare_map failed on the planted fault as required: $(tail -n 1 "$out/fault.log")"
    exit 0
fi

"$PYTHON_EXE" scripts/spare_map.py "$def" "$out/$level.png" "$out/$level.txt" "${lefs[@]}" \
    "${expected[@]}" --width 900 || exit 1
cp "$out/$level.png" "runs/sae_${level}_spares.png"
head -n 7 "$out/$level.txt"
