#!/bin/bash
# =============================================================================
# apply_patches.sh
# Patched source copy of the ECO revision
# =============================================================================
set -euo pipefail

if [ $# -lt 1 ]; then
    echo "usage: apply_patches.sh OUT_DIR [PATCH ...]" >&2
    exit 2
fi

out_dir=$1
shift
sources=${ECO_SOURCES:-rtl tb tests sim model constraints design.json}

# Build beside the target and move it in at the end. A failed patch removes
# the old copy too, so that no later step takes it for the ECO revision.
rm -rf "$out_dir.new"
mkdir -p "$out_dir.new"
# shellcheck disable=SC2086
cp -a $sources "$out_dir.new/"
find "$out_dir.new" -name __pycache__ -type d -prune -exec rm -rf {} +

# -----------------------------------------------------------------------------
# Patches in the order given
# -----------------------------------------------------------------------------

# Context must match exactly (no fuzz). A hunk found at another line is
# accepted and its offset is printed.
for patch_file in "$@"; do
    if [ ! -f "$patch_file" ]; then
        echo "eco-rtl: $patch_file is missing"
        rm -rf "$out_dir" "$out_dir.new"
        exit 1
    fi
    echo "eco-rtl: apply $patch_file"
    if ! log=$(patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - \
            -d "$out_dir.new" -i "$(realpath "$patch_file")" 2>&1); then
        echo "$log"
        echo "eco-rtl: $patch_file does not apply cleanly"
        rm -rf "$out_dir" "$out_dir.new"
        exit 1
    fi
    echo "$log" | grep -i "offset" || true
done

rm -rf "$out_dir"
mv "$out_dir.new" "$out_dir"
echo "eco-rtl: $out_dir built with $# patch files"
