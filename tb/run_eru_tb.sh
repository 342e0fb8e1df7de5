#!/usr/bin/env bash
# Builds eru_tb with Verilator and runs every test; extra arguments pick tests by name.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${ERU_TB_BUILD:-$root/build/eru_tb}
icg_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
period_ns=1.2047
runs=("+test=workload" "+test=reset_core" "+test=reset_ring" "+test=reset_both"
      "+test=reset_both +seed=7" "+test=power_cycle" "+test=four_cycle_rule" "+test=backpressure"
      "+test=weight_credits" "+test=commit_at_start" "+test=ramp" "+test=allocation")

if [ $# -gt 0 ]; then
    runs=()
    for test in "$@"; do
        runs+=("+test=$test")
    done
fi

mkdir -p "$build"
cd "$root"
export TMPDIR=/tmp

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module eru_tb -Mdir "$build/obj_dir" -o eru_tb \
    rtl/common/*.sv rtl/macro/fakeregfile_128x64.v rtl/partition/*.sv rtl/top/*.sv \
    "$icg_model" tb/eru_tb.sv > "$build/verilate.log" 2>&1 \
    || { tail -40 "$build/verilate.log"; echo "build failed"; exit 1; }

failed=0
for run in "${runs[@]}"; do
    name=$(echo "${run#+}" | sed 's/ +/,/g')
    log=$build/$name.log
    start=$(date +%s.%N)
    status=0
    # the plusargs of a run split on spaces
    timeout 120 "$build/obj_dir/eru_tb" $run "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$log" | tail -1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
        printf "%-26s pass  %5.1f s\n" "$name" "$seconds"
    else
        printf "%-26s FAIL  %5.1f s  %s\n" "$name" "$seconds" "$(grep -m1 'BENCH FAIL\|%Error' "$log" || echo "$last")"
        failed=1
    fi
done
exit $failed
