#!/bin/sh
# =============================================================================
# eco_patch.sh
# Runs the patch stage (flow/eco_patch.tcl) until its proof passes
# =============================================================================
#
#     sh flow/eco_patch.sh OPENROAD-COMMAND... flow/eco_patch.tcl
#
# The stage compares each patched input with the ECO netlist at its end. A
# difference is appended to OUT_DIR/ECO_NAME_counterexamples.txt and the
# stage fails; it is then run again from the same input database, and the
# counterexamples enter its patterns. The file starts empty at each call, so
# a run depends on its inputs alone. Any other failure, or a failure without
# a new counterexample, ends the stage, as does a ninth attempt.
set -u
file="$OUT_DIR/${ECO_NAME}_counterexamples.txt"
rm -f "$file"
attempt=1
while [ "$attempt" -le 8 ]; do
    before=0
    [ -f "$file" ] && before=$(wc -l < "$file")
    echo "eco_patch: attempt $attempt with $before counterexamples"
    if "$@"; then
        exit 0
    fi
    after=0
    [ -f "$file" ] && after=$(wc -l < "$file")
    if [ "$after" -le "$before" ]; then
        echo "eco_patch: attempt $attempt failed without a new counterexample"
        exit 1
    fi
    attempt=$((attempt + 1))
done
echo "eco_patch: the patch still differs from the ECO netlist after 8 attempts"
exit 1
