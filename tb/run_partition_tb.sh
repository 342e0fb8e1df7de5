#!/usr/bin/env bash
# Build the rate_partition testbench with Verilator and run its cases from the project root
set -euo pipefail

cd "$(dirname "$0")/.."

work=${PARTITION_TB_WORK:-build/partition_tb/sim}
jobs=3
period_ns=1.2047
run_seconds=60

runs=(
    "+test=workload"
    "+test=schedule"
    "+test=reset +seed=1 +verilator+rand+reset+2 +verilator+seed+1"
    "+test=reset +seed=4 +verilator+rand+reset+2 +verilator+seed+4"
    "+test=overflow_clip"
    "+test=steady_demand"
    "+test=share_rise"
    "+test=four_cycle_rule"
    "+test=weights"
    "+test=saturation"
    "+test=search"
    "+test=demand"
)
if [ $# -gt 0 ]; then
    runs=("$@")
fi

# sources
if [ -z "${FLOW_HOME:-}" ]; then
    echo "FAIL: FLOW_HOME is not set, so the kit's clock gate model cannot be found"
    exit 1
fi
icg_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
shopt -s nullglob
rtl=(rtl/common/*.sv rtl/macro/fakeregfile_128x64.v rtl/partition/*.sv)
bench=(tb/rate_partition_*.sv)
shopt -u nullglob
for file in "$icg_model" rtl/macro/fakeregfile_128x64.v tb/rate_partition_tb.sv; do
    if [ ! -f "$file" ]; then
        echo "FAIL: $file is missing"
        exit 1
    fi
done
if ! ls rtl/partition/*.sv >/dev/null 2>&1; then
    echo "FAIL: no RTL in rtl/partition"
    exit 1
fi

# build
mkdir -p "$work"
export TMPDIR=/tmp
if ! verilator --binary --timing -Wno-fatal -j "$jobs" --top-module rate_partition_tb \
        --Mdir "$work/obj" "${bench[@]}" "${rtl[@]}" "$icg_model" >"$work/build.log" 2>&1; then
    tail -n 30 "$work/build.log"
    echo "FAIL: Verilator build, see $work/build.log"
    exit 1
fi

# runs
failed=0
start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | sed -e 's/+verilator+[^ ]*//g' -e 's/  */ /g' -e 's/^ *+//' -e 's/ *$//' -e 's/ +/,/g')
    log="$work/$name.log"
    rc=0
    # shellcheck disable=SC2086
    timeout "$run_seconds" "$work/obj/Vrate_partition_tb" $plusargs +period_ns=$period_ns >"$log" 2>&1 || rc=$?

    # Verilator adds its own report lines, which begin with "- ", after $finish.
    last=$(grep -v '^- ' "$log" | tail -n 1 || true)
    if [ "$rc" -eq 0 ] && [ "$last" = "BENCH PASS" ] \
            && ! grep -q -e 'BENCH FAIL' -e '^%Error' -e 'Assertion failed' "$log"; then
        echo "pass  $name"
    else
        echo "FAIL  $name (exit $rc), see $log"
        grep -e '^ERROR' -e 'BENCH FAIL' -e '^%Error' "$log" | head -n 12 || true
        failed=$((failed + 1))
    fi
done
elapsed=$(echo "$(date +%s.%N) - $start" | bc)
printf 'runs %d, failed %d, %.1f s in all\n' "${#runs[@]}" "$failed" "$elapsed"
[ "$failed" -eq 0 ]
