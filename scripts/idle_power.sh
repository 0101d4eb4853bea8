#!/bin/bash
# =============================================================================
# idle_power.sh
# Idle against sustained standard-cell power at SS and TT
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
repo=$(pwd)

# -----------------------------------------------------------------------------
# Options
# -----------------------------------------------------------------------------

out=build/idle_power
inputs=final
fault=""
while [ $# -gt 0 ]; do
    case $1 in
        --dev)     inputs=dev ;;
        --out)     out=$2; shift ;;
        --fault)   fault=$2; shift ;;
        *) echo "usage: $0 [--dev] [--out DIR] [--fault gates_open|busy_idle|lazy_sustained|unannotated]"
           exit 2 ;;
    esac
    shift
done

# The ECO revision runs its own testbench from the patched copy on the ECO
# stages' netlists.
revision=${REVISION:-base}
bench=""
case $revision in
    base) ;;
    eco)  bench=${ECO_SRC:-build/eco/src}/
          [ "$out" = build/idle_power ] && out=build/idle_power/eco
          [ "$inputs" = final ] || { echo "idle_power: --dev reads the base revision only"; exit 2; } ;;
    *)    echo "idle_power: REVISION must be base or eco"; exit 2 ;;
esac

# The specification's idle limit, in percent of sustained standard-cell power
limit_pct=15

if [ "$inputs" = dev ]; then
    top_netlist=${TOP_NETLIST:-build/dev_inputs/top_synth.v}
    slice_netlist=${SLICE_NETLIST:-build/dev_inputs/slice_synth.v}
    with_spef=0
elif [ "$revision" = eco ]; then
    top_netlist=${TOP_NETLIST:-${ECO2_DIR:-build/eco/sae_top}/6_final.v}
    slice_netlist=${SLICE_NETLIST:-${ECO1_DIR:-build/eco/sae_slice}/6_final.v}
    with_spef=1
else
    top_netlist=${TOP_NETLIST:-build/sae_top/6_final.v}
    slice_netlist=${SLICE_NETLIST:-build/sae_slice/6_final.v}
    with_spef=1
fi

# Verilator's SAIF wraps the bench in a TOP scope
scope=TOP/sae_tb/dut

# The lazy fault starts the sustained window 48 rows before the workload run
# ends (2,048 rows with the fill), so that it takes too few rows.
case $fault in
    "")             sim_fault="" ;;
    unannotated)    sim_fault=""; scope=TOP/sae_tb ;;
    gates_open)     sim_fault=+power_fault_gates_open ;;
    busy_idle)      sim_fault=+power_fault_busy_idle ;;
    lazy_sustained) sim_fault=+power_start_row=2000 ;;
    *) echo "idle_power: unknown fault $fault"; exit 2 ;;
esac

mkdir -p "$out"
report=$out/report.txt
failures=()
fail() {
    failures+=("$1")
    echo "idle_power: FAIL: $1"
}

# Stops with the report written so far, because nothing later can run
give_up() {
    fail "$1"
    {
        echo "Idle power check: NOT RUN"
        echo
        printf '%s\n' "${failures[@]}"
    } >"$report"
    echo "idle_power: FAILED (see $report)"
    exit 1
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

for tool in verilator yosys sta make; do
    command -v $tool >/dev/null || give_up "tool $tool not found"
done

kit=$FLOW_HOME/platforms/asap7
lib_dir=$kit/lib/NLDM
for file in "$top_netlist" "$slice_netlist" "${bench}tb/sae_tb.sv" "${bench}sim/fakeregfile_128x64.sv" \
            constraints/sae_top.sdc tests/power/sae_power_probe.sv tests/power/sae_power_main.cpp; do
    [ -f "$file" ] || give_up "missing input $file"
done
if [ "$revision" = eco ] && [ ! -f "${bench}.patched" ]; then
    give_up "no patched ECO sources in $bench (make eco-rtl)"
fi

corners="SS TT"
declare -A spef_name=([SS]=slow [TT]=typical)
declare -A top_spef slice_spef
for corner in $corners; do
    if [ $with_spef = 1 ]; then
        top_spef[$corner]=$(dirname "$top_netlist")/6_final_${spef_name[$corner]}.spef
        slice_spef[$corner]=$(dirname "$slice_netlist")/6_final_${spef_name[$corner]}.spef
        [ -f "${top_spef[$corner]}" ] || give_up "missing parasitics ${top_spef[$corner]}"
        [ -f "${slice_spef[$corner]}" ] || give_up "missing parasitics ${slice_spef[$corner]}"
    else
        top_spef[$corner]=""
        slice_spef[$corner]=""
    fi
done

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# One model serves every run on the same netlists, faults included, and is
# built again only when one of its sources changes.
model=build/idle_power/model_$inputs
if [ "$revision" = eco ]; then
    model=build/idle_power/model_eco
fi
if [ -n "${TOP_NETLIST:-}${SLICE_NETLIST:-}" ]; then
    model=build/idle_power/model_custom
fi
mkdir -p "$model"

cell_libs=()
for vt in LVT RVT SLVT; do
    cell_libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz"
                "$lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz"
                "$lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz"
                "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz"
                "$lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib")
done

# read_liberty gives no model for the clock gates, whose state is a statetable
{
    echo "// Generated by scripts/idle_power.sh from the kit's Liberty (yosys read_liberty)"
    yosys -q -p "$(printf 'read_liberty -ignore_miss_func %s; ' "${cell_libs[@]}") write_verilog -noattr /dev/stdout"
} >"$model/cells.v.new" 2>"$model/cells.log" || give_up "yosys could not read the kit's Liberty (see $model/cells.log)"

icg_cells=$(zcat -f "$lib_dir"/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_TT_nldm_220123.lib |
            sed -n 's/^\s*cell\s*(\s*\(ICG[A-Za-z0-9_]*\)\s*).*/\1/p')
[ -n "$icg_cells" ] || give_up "no clock gate cells found in the kit's Liberty"
{
    echo "// Generated by scripts/idle_power.sh: latch models of the kit's clock gates"
    for cell in $icg_cells; do
        cat <<EOF
module $cell (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always_latch
    if (!CLK)
      enable_latched = ENA | SE | sae_power_pkg::force_gates_open;
  assign GCLK = CLK & enable_latched;
endmodule
EOF
    done
} >"$model/icg_cells.v.new"

# Fillers and taps have no Liberty function and no pins, so an empty module
# stands in for each. Any other cell without a model stops the check.
modelled=$(cat "$model/cells.v.new" "$model/icg_cells.v.new" | sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' | sort -u)
used=$(cat "$top_netlist" "$slice_netlist" | sed -n 's/^ *\([A-Za-z0-9_]*_ASAP7_75t_[A-Z]*\) .*/\1/p' | sort -u)
unmodelled=$(comm -23 <(echo "$used") <(echo "$modelled"))
for cell in $unmodelled; do
    instances=$(cat "$top_netlist" "$slice_netlist" | grep -c "^ *$cell ")
    empty=$(cat "$top_netlist" "$slice_netlist" | grep -cE "^ *$cell +[^ ]+ *\( *\) *;")
    [ "$instances" -eq "$empty" ] || give_up "no simulation model for $cell"
done
{
    echo "// Generated by scripts/idle_power.sh: empty models of cells without signal pins"
    for cell in $unmodelled; do
        echo "module $cell (); endmodule"
    done
} >"$model/physical_cells.v.new"

for file in cells.v icg_cells.v physical_cells.v; do
    cmp -s "$model/$file.new" "$model/$file" || mv "$model/$file.new" "$model/$file"
    rm -f "$model/$file.new"
done

# -----------------------------------------------------------------------------
# Gate-level model
# -----------------------------------------------------------------------------

sources=(tests/power/sae_power_probe.sv "$model/icg_cells.v" "$model/cells.v"
         "${bench}sim/fakeregfile_128x64.sv" "$slice_netlist" "$top_netlist" "${bench}tb/sae_tb.sv")
if [ "$(wc -l <"$model/physical_cells.v")" -gt 1 ]; then
    sources+=("$model/physical_cells.v")
fi
verilator_options=(--timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT
                   -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-ZERODLY
                   --trace-saif --trace-underscore --cc --exe --prefix Vpower --top-module sae_tb
                   -o power_bench --output-split 20000 --output-split-cfuncs 2000)
included=()
if [ "$revision" = eco ]; then
    verilator_options+=("-I${bench}tb")
    included=("${bench}"tb/*.svh)
fi
stamp=$( (cat "${sources[@]}" "${included[@]}" tests/power/sae_power_main.cpp; echo "${verilator_options[*]}") | md5sum | cut -d' ' -f1)

# Cell names that start with an underscore are traced only on request, and
# every cell pin must reach the SAIF.
if [ ! -x "$model/obj/power_bench" ] || [ "$(cat "$model/stamp" 2>/dev/null)" != "$stamp" ]; then
    echo "idle_power: building the gate-level model in $model"
    rm -rf "$model/obj" "$model/stamp"
    verilator "${verilator_options[@]}" -j 2 --Mdir "$model/obj" \
        "${sources[@]}" "$repo/tests/power/sae_power_main.cpp" \
        >"$model/verilate.log" 2>&1 ||
        give_up "verilator failed (see $model/verilate.log)"
    make -s -C "$model/obj" -f Vpower.mk -j 2 OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1 \
        >"$model/compile.log" 2>&1 ||
        give_up "the gate-level model did not compile (see $model/compile.log)"
    echo "$stamp" >"$model/stamp"
fi

# -----------------------------------------------------------------------------
# Activity windows
# -----------------------------------------------------------------------------

# The sustained window lies inside the workload run's steady rows, after the
# 128 rows that fill the slices, in its first placement (alternating hits).
# The idle window is the first quiet stretch of the clock-gating run after
# traffic, once every port has been quiet a while.
# A first idle run only finds that stretch, because the SAIF writer cannot
# drop a window that traffic cuts short.
declare -A bench_test=([sustained]=workload [idle]=gate_idle)
declare -A window_options=([sustained]="" [idle]="")
case $fault in
    gates_open|busy_idle) window_options[idle]=$sim_fault ;;
    lazy_sustained)       window_options[sustained]=$sim_fault ;;
esac

bench() {
    timeout 3600 "$model/obj/power_bench" +test=${bench_test[$1]} +period_ns=1.111 \
        +power_window=$1 ${window_options[$1]} "${@:2}"
}

bench idle >"$out/idle.search.log" 2>&1
idle_start=$(sed -n 's/^POWER IDLE START //p' "$out/idle.search.log")
[ -n "$idle_start" ] || give_up "no idle stretch found in the clock-gating run (see $out/idle.search.log)"

rm -f "$out"/{sustained,idle}.saif
bench sustained +power_saif="$out/sustained.saif" >"$out/sustained.sim.log" 2>&1 &
bench idle +power_start_cycle="$idle_start" +power_saif="$out/idle.saif" >"$out/idle.sim.log" 2>&1 &
wait

declare -A window_line
for window in sustained idle; do
    log=$out/$window.sim.log
    grep -q "^BENCH PASS" "$log" || fail "the gate-level bench failed in the $window run (see $log)"
    window_line[$window]=$(grep -m1 "^POWER WINDOW $window start_ns" "$log")
    [ -n "${window_line[$window]}" ] || fail "no $window window in $log"
    [ -s "$out/$window.saif" ] || fail "no activity written for the $window window"
done

# Fields: start_ns end_ns cycles rows_in beats_out busy_cycles and four slice clock counts
window_field() {
    echo "${window_line[$1]}" | awk -v key="$2" '{for (i = 1; i < NF; i++) if ($i == key) print $(i + 1)}'
}

if [ -n "${window_line[sustained]}" ]; then
    cycles=$(window_field sustained cycles)
    rows=$(window_field sustained rows_in)
    # A row is four beats, so the window must take a row every four cycles.
    [ "$rows" -ge $((cycles / 4 - 1)) ] ||
        fail "sustained window took $rows rows in $cycles cycles, below one row every 4 cycles"
fi
if [ -n "${window_line[idle]}" ]; then
    busy=$(window_field idle busy_cycles)
    [ "$busy" -eq 0 ] || fail "idle window has port traffic in $busy of its cycles"
fi

[ ${#failures[@]} -eq 0 ] || give_up "activity windows unusable"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

run_sta() {
    local corner=$1 window=$2
    REPO_DIR=$repo POWER_CORNER=$corner POWER_SAIF=$out/$window.saif POWER_SCOPE=$scope \
    POWER_RESULT=$out/$corner.$window.power \
    POWER_TOP_NETLIST=$top_netlist POWER_SLICE_NETLIST=$slice_netlist \
    POWER_TOP_SPEF=${top_spef[$corner]} POWER_SLICE_SPEF=${slice_spef[$corner]} \
        timeout 3600 sta -no_splash -exit scripts/idle_power.tcl >"$out/$corner.$window.sta.log" 2>&1
}

for corner in $corners; do
    for window in sustained idle; do
        rm -f "$out/$corner.$window.power"
        run_sta "$corner" "$window" &
    done
    wait
done

# Standard cells are the design total less the SRAM instances.
declare -A cells_mw clock_mw annotated
for corner in $corners; do
    for window in sustained idle; do
        result=$out/$corner.$window.power
        if [ ! -s "$result" ] || grep -q "^Error" "$out/$corner.$window.sta.log"; then
            fail "power analysis failed at $corner for the $window window (see $out/$corner.$window.sta.log)"
            continue
        fi
        cells_mw[$corner.$window]=$(awk '
            $1 == "group" && $2 == "Total" { for (i = 0; i < 4; i++) total[i] = $(3 + i) }
            $1 == "sram_sum"               { for (i = 0; i < 4; i++) sram[i] = $(2 + i) }
            END { printf "%.4f %.4f %.4f %.4f", (total[0] - sram[0]) * 1e3, (total[1] - sram[1]) * 1e3,
                         (total[2] - sram[2]) * 1e3, (total[3] - sram[3]) * 1e3 }' "$result")
        clock_mw[$corner.$window]=$(awk '$1 == "group" && $2 == "Clock" { printf "%.4f", $6 * 1e3 }' "$result")
        annotated[$corner.$window]=$(awk '
            $1 == "saif" { saif = $2 }
            $1 == "unannotated" { rest = $2 }
            END { if (saif + rest > 0) printf "%.1f", 100 * saif / (saif + rest); else print "0" }' \
            "$result.annotation")
    done
done

# -----------------------------------------------------------------------------
# Judgement
# -----------------------------------------------------------------------------

# Pins that the SAIF leaves out get propagated activity, which at idle could
# hide a running clock branch, so nearly every pin must come from simulation.
min_annotated_pct=95

declare -A ratio_pct
for corner in $corners; do
    for window in sustained idle; do
        pct=${annotated[$corner.$window]:-}
        [ -z "$pct" ] && continue
        awk -v pct="$pct" -v min=$min_annotated_pct 'BEGIN { exit !(pct >= min) }' ||
            fail "only $pct% of pins annotated at $corner for the $window window, $min_annotated_pct% needed"
    done
    sustained=${cells_mw[$corner.sustained]:-}
    idle=${cells_mw[$corner.idle]:-}
    [ -z "$sustained" ] || [ -z "$idle" ] && continue
    ratio_pct[$corner]=$(awk -v s="${sustained##* }" -v i="${idle##* }" \
        'BEGIN { if (s > 0) printf "%.2f", 100 * i / s; else print "none" }')
    if [ "${ratio_pct[$corner]}" = none ]; then
        fail "sustained standard-cell power is zero at $corner"
    elif ! awk -v r="${ratio_pct[$corner]}" -v l=$limit_pct 'BEGIN { exit !(r <= l) }'; then
        fail "idle power is ${ratio_pct[$corner]}% of sustained at $corner, over the specification's $limit_pct%"
    fi
done

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

{
    echo "Idle against sustained standard-cell power"
    echo "Generated by scripts/idle_power.sh"
    echo
    echo "Top netlist      $top_netlist"
    echo "Slice netlist    $slice_netlist (four instances)"
    if [ $with_spef = 1 ]; then
        for corner in $corners; do
            echo "Parasitics $corner    ${top_spef[$corner]}, ${slice_spef[$corner]}"
        done
    else
        echo "Parasitics       none: nets carry pin capacitance only, so every figure is an estimate"
    fi
    echo "Activity         gate-level Verilator simulation of the testbench, SAIF per window"
    [ -n "$fault" ] && echo "Planted fault    $fault"
    echo
    echo "\"Of clock\" is OpenSTA's clock group: tree buffers and clock gates. Register"
    echo "clock pins count in the sequential group."
    echo "Standard cells are the whole design less its $(awk '$1 == "srams" { print $2; exit }' "$out"/*.power 2>/dev/null | head -1) SRAM macros, whose"
    echo "own internal, leakage and output switching power is left out."
    echo
    echo "Windows"
    for window in sustained idle; do
        line=${window_line[$window]:-}
        [ -z "$line" ] && { echo "  $window: not found"; continue; }
        printf '  %-10s %s cycles from %s ns, %s rows in, %s beats out, %s busy cycles, slice clock edges %s\n' \
            "$window" "$(window_field $window cycles)" "$(window_field $window start_ns)" \
            "$(window_field $window rows_in)" "$(window_field $window beats_out)" \
            "$(window_field $window busy_cycles)" \
            "$(echo "$line" | awk '{print $(NF-3), $(NF-2), $(NF-1), $NF}')"
    done
    echo
    echo "Standard-cell power (mW)"
    printf '  %-7s %-10s %10s %10s %10s %10s %10s %10s\n' Corner Window Internal Switching Leakage Total \
        "Of clock" Annotated
    for corner in $corners; do
        for window in sustained idle; do
            figures=${cells_mw[$corner.$window]:-"- - - -"}
            printf '  %-7s %-10s %10s %10s %10s %10s %10s %9s%%\n' $corner $window $figures \
                "${clock_mw[$corner.$window]:--}" "${annotated[$corner.$window]:--}"
        done
    done
    echo
    echo "Idle over sustained (limit $limit_pct%)"
    for corner in $corners; do
        printf '  %-7s %s%%\n' $corner "${ratio_pct[$corner]:--}"
    done
    echo
    if [ ${#failures[@]} -eq 0 ] && [ $with_spef = 0 ]; then
        echo "Idle power check: PASS on the estimate without parasitics"
    elif [ ${#failures[@]} -eq 0 ]; then
        echo "Idle power check: PASS"
    else
        echo "Idle power check: FAIL"
        printf '  %s\n' "${failures[@]}"
    fi
} >"$report"

cat "$report"
[ ${#failures[@]} -eq 0 ]
