#!/usr/bin/env bash
# Scan shift simulation of the rate_partition and eru netlists
set -euo pipefail

usage() {
    echo "usage: $0 partition [NETLIST]"
    echo "       $0 unit [UNIT_NETLIST [PARTITION_NETLIST]]"
    echo "       $0 fault [NETLIST]"
    exit 2
}

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

mode=${1:-}
[ -n "$mode" ] || usage

newest() {
    if [ -f "$1" ]; then echo "$1"; else echo "$2"; fi
}
partition_default=$(newest build/rate_partition/final.v build/rate_partition/6_placed.v)
unit_default=$(newest build/eru/final.v build/eru/6_placed.v)

if [ -z "${FLOW_HOME:-}" ] && [ -z "${CELL_MODELS:-}" ]; then
    echo "FAIL: FLOW_HOME is not set, so the kit's cell models cannot be found"
    exit 1
fi
models=${CELL_MODELS:-${FLOW_HOME:-}/platforms/asap7/verilog/stdcell}
macro=${MACRO_MODEL:-rtl/macro/fakeregfile_128x64.v}
simulator=${SCAN_SHIFT_SIMULATOR:-verilator}
cpus=${SCAN_SHIFT_CPUS:-0,1}
work_root=${SCAN_SHIFT_WORK:-build/scan_sim}
build_seconds=${SCAN_SHIFT_BUILD_TIMEOUT:-1800}
run_seconds=${SCAN_SHIFT_RUN_TIMEOUT:-900}
bench_tool=scripts/scan_shift/scan_bench.py
export TMPDIR=/tmp

fail() {
    echo "FAIL: $*"
    exit 1
}

require_tools() {
    for tool in python3 taskset timeout "$@"; do
        command -v "$tool" >/dev/null 2>&1 || fail "$tool is not installed"
    done
}

first_cpu=${cpus%%,*}

# one netlist from bench generation to check
run_level() {
    local level=$1 work=$2 netlist=$3 partition=${4:-}
    local sources=() start elapsed

    for file in "$netlist" $partition "$macro" "$bench_tool"; do
        [ -f "$file" ] || fail "$file is missing"
    done
    [ -d "$models" ] || fail "cell models $models are missing"
    rm -rf "$work"
    mkdir -p "$work"
    start=$(date +%s)

    # bench and cell library
    local prepare=(--level "$level" --netlist "$netlist" --models "$models" --macro "$macro"
                   --work "$work" --simulator "$simulator")
    [ -z "$partition" ] || prepare+=(--partition "$partition")
    python3 "$bench_tool" prepare "${prepare[@]}" >"$work/prepare.log" 2>&1 \
        || { cat "$work/prepare.log"; fail "bench generation for $netlist"; }
    cat "$work/prepare.log"
    sources=("$work/bench.sv" "$work/cells.v" "$macro" "$netlist" $partition)

    # build
    case $simulator in
        verilator)
            require_tools verilator
            local options=(--binary --timing -j 2 --x-initial unique --x-assign unique
                           -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_bench
                           --Mdir "$work/obj" -MAKEFLAGS "OPT_FAST=-O0")
            if [ "$level" = unit ]; then
                # One model of rate_partition serves all eight instances. The build runs one
                # job, since with two the block's library can be made twice at once and the
                # link then fails.
                printf '`verilator_config\nhier_block -module "rate_partition"\n' >"$work/hier.vlt"
                options+=(--hierarchical "$work/hier.vlt" --build-jobs 1)
            fi
            timeout "$build_seconds" taskset -c "$cpus" verilator "${options[@]}" "${sources[@]}" \
                >"$work/build.log" 2>&1 \
                || { tail -n 20 "$work/build.log"; fail "Verilator build, see $work/build.log"; }
            ;;
        icarus)
            require_tools iverilog vvp
            timeout "$build_seconds" taskset -c "$first_cpu" iverilog -g2012 -s scan_shift_bench \
                -o "$work/sim.vvp" "${sources[@]}" >"$work/build.log" 2>&1 \
                || { tail -n 20 "$work/build.log"; fail "Icarus build, see $work/build.log"; }
            ;;
        *)
            fail "unknown simulator $simulator"
            ;;
    esac
    echo "built in $(( $(date +%s) - start )) s"

    # shift
    local dumps=() status=0
    if [ "$simulator" = verilator ]; then
        # Verilator has no X, so we shift three times, from all-zero, all-one
        # and random initial states. A bit that differs between the runs
        # depends on the initial state and counts as X.
        local reset
        for reset in 0 1 2; do
            mkdir -p "$work/init_$reset"
            (cd "$work/init_$reset" && timeout "$run_seconds" taskset -c "$first_cpu" \
                ../obj/Vscan_shift_bench +verilator+rand+reset+$reset +verilator+seed+7 \
                >run.log 2>&1) || status=$?
            dumps+=("$work/init_$reset/shift.dump")
        done
    else
        mkdir -p "$work/run"
        (cd "$work/run" && timeout "$run_seconds" taskset -c "$first_cpu" vvp -n ../sim.vvp \
            >run.log 2>&1) || status=$?
        dumps=("$work/run/shift.dump")
    fi
    [ "$status" -eq 0 ] || fail "simulation ended with status $status, see the run.log files in $work"
    elapsed=$(( $(date +%s) - start ))

    # check
    status=0
    python3 "$bench_tool" check --work "$work" --dumps "${dumps[@]}" || status=$?
    echo "$level $netlist with $simulator: $elapsed s to build and shift"
    return "$status"
}

case $mode in
    partition)
        [ $# -le 2 ] || usage
        run_level partition "$work_root/partition_$simulator" "${2:-${PARTITION_NETLIST:-$partition_default}}"
        ;;
    unit)
        [ $# -le 3 ] || usage
        run_level unit "$work_root/unit_$simulator" "${2:-${UNIT_NETLIST:-$unit_default}}" \
            "${3:-${PARTITION_NETLIST:-$partition_default}}"
        ;;
    fault)
        [ $# -le 2 ] || usage
        netlist=${2:-${PARTITION_NETLIST:-$partition_default}}
        [ -f "$netlist" ] || fail "$netlist is missing"
        copies=$work_root/fault_copy_$simulator
        mkdir -p "$copies"

        # Each copy must be rejected, naming exactly the chains that were broken.
        faults=("swap:1 2:carries the pattern of chain" "clock:3:after the flush")
        for fault in "${faults[@]}"; do
            IFS=: read -r kind chains reason <<<"$fault"
            broken=$copies/rate_partition_$kind.v
            # shellcheck disable=SC2086
            python3 "$bench_tool" break --netlist "$netlist" --models "$models" --out "$broken" --fault "$kind" \
                --chains $chains || fail "could not make the $kind copy of $netlist"
            status=0
            run_level partition "$work_root/fault_${kind}_$simulator" "$broken" || status=$?
            [ "$status" -ne 0 ] || fail "the check passed the broken copy $broken"
            # shellcheck disable=SC2086
            python3 "$bench_tool" expect --work "$work_root/fault_${kind}_$simulator" \
                --chains $chains --reason "$reason" || fail "the $kind copy was not rejected as expected"
        done
        echo "PASS: every broken copy was rejected at its broken chains"
        ;;
    *)
        usage
        ;;
esac
